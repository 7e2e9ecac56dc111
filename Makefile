# ============================================================================
# Makefile : build, check and sign-off targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD_DIR   ?= build
CONFIG      := signoff/emuwren_ord.toml
SIGNOFF_JOBS ?= 4

# the ORFS placement is the one that CI holds to the plan, and the one whose
# netlist is proved equal to the RTL
PLACED_NETLIST = $(ORFS_RESULTS)/3_place.v
PLACED_DONE    = orfs-place

include tools/tools.mk
include flow/flow.mk
include flow/orfs.mk
include flow/metal.mk
include flow/revision.mk
include tools/release_equivalence.mk
include tools/revision_equivalence.mk

.PHONY: all ci check-rtl early-orfs model census power-split signoff clean

all: orfs-place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
check-rtl:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/check-rtl

model:
	bash model/murphi/run.sh

# Register census and SRAM accesses of rtl/ on the workload, and the power of
# a sign-off run split by class, unit and clock-tree cell.
POWER_RUN ?= $(SIGNOFF_OUT)

census:
	python3 scripts/register_census.py design.json --work $(BUILD_DIR)/census/rtl --label "rtl/"

power-split:
	python3 scripts/power_split.py $(POWER_RUN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: check-rtl check-gate-enables orfs-check-floorplan check-revision-cells-placed equiv-place early-orfs

early-orfs: orfs-place
	signoff run $(CONFIG) --early $(ORFS_RESULTS)/3_place.def -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The command judges the routed layout after the ECO stage. The project's
# own checks and the hand-off views follow, and each one that fails fails the
# target, after all have run. The proofs of release 2.1's RTL against release
# 2.0's (tools/release_equivalence.mk) apply up to commit 5dac933 and are run
# by hand there.
# SIGNOFF_RELEASE=1 applies the release bars, and SIGNOFF_RECORD=1 writes the
# run's figures to runs/signoff.csv. The output folder is removed first, since
# the command stops on files that an earlier run left there.
SIGNOFF_OUT     = $(BUILD_DIR)/signoff/emuwren_ord
SIGNOFF_RELEASE ?= 0
SIGNOFF_RECORD  ?= 0
RELEASE_FLAG    = $(if $(filter 1,$(SIGNOFF_RELEASE)),--release) $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

signoff: orfs-eco
	rm -rf $(SIGNOFF_OUT)
	signoff run $(CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(RELEASE_FLAG) || status=1; \
	$(MAKE) --no-print-directory -k project-checks check-clock-tree-signoff views check-package-sdc \
	  check-package-sdc-bad || status=1; \
	exit $${status:-0}

# ----------------------------------------------------------------------------
# Project checks on the final layout
# ----------------------------------------------------------------------------
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF    = $(FINAL_RESULTS)/6_final.spef
FINAL_DEF     = $(FINAL_RESULTS)/6_final.def
FINAL_CHAINS  = $(ORFS_WORK)/reports/asap7/$(DESIGN_TOP)/$(ORFS_VARIANT)/scan_chains.tsv
CHECKS_DIR    = $(abspath $(BUILD_DIR))/checks

# targets of the specification
CLOCK_MAX_SKEW      = 80
CLOCK_MAX_INSERTION = 350
CLOCK_MAX_MODE_DIFF = 25
SLVT_MAX_SHARE      = 25
UTILISATION_GROWTH  = 10
HOLD_BUFFER_LIMIT   = 4000
CHECK_MODES         = mode_a mode_b
SLEW_MODES          = mode_a mode_b shift
TREE_CORNERS        = slow fast
SLEW_CORNERS        = slow typical fast
CELL_LEFS           = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                        asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                        fakeram_256x128.lef fakeram7_256x32.lef)

.PHONY: check-gate-enables project-checks check-clock-tree check-clock-tree-signoff check-cell-mix check-hold-buffers check-scan-shift check-reset \
        check-clock-switch check-pin-order check-power-sources check-gate-timing check-gate-timing-bad

project-checks: check-clock-tree check-cell-mix check-hold-buffers check-scan-shift check-reset \
                check-clock-switch check-pin-order check-power-sources check-gate-timing check-gate-timing-bad \
                check-revision-cells

# The revision cells must stand where the floorplan put them, on the ties
# that METAL_REV gives, after the floorplan, placement and the ECO stage, and
# each bit's net must stay on M1, V1 and M2 within its row. Each planted
# change of the final DEF must fail the check.
REVISION_CHECK = python3 scripts/check_revision_cells.py --plan $(ORFS_PLAN_DIR)/plan.tcl --package rtl/ord_pkg.sv

.PHONY: check-revision-cells check-revision-cells-placed

check-revision-cells-placed: orfs-place
	$(REVISION_CHECK) --def $(ORFS_RESULTS)/2_floorplan.def $(ORFS_RESULTS)/3_place.def

check-revision-cells: orfs-eco
	$(REVISION_CHECK) --def $(ORFS_RESULTS)/2_floorplan.def $(ORFS_RESULTS)/3_place.def $(FINAL_DEF)
	$(REVISION_CHECK) --def $(FINAL_DEF) --plant move
	$(REVISION_CHECK) --def $(FINAL_DEF) --plant tie
	$(REVISION_CHECK) --def $(FINAL_DEF) --plant route

# The order check must also fail on a copy of the layout with two pins
# swapped.
PIN_ORDER = python3 scripts/check_pin_order.py --def $(FINAL_DEF) --interface doc/interface.rst

check-pin-order: orfs-eco
	$(PIN_ORDER)
	$(PIN_ORDER) --swap 'rp0_data[3]' 'rp0_data[4]' --work $(CHECKS_DIR)/pin_order
	$(PIN_ORDER) --swap 'rel0_valid' 'ack0_valid' --work $(CHECKS_DIR)/pin_order

# The IR sources of the sign-off configuration must lie on the final layout's
# M7 straps.
check-power-sources: orfs-eco
	mkdir -p $(CHECKS_DIR)
	python3 scripts/power_sources.py $(FINAL_DEF) > $(CHECKS_DIR)/power_sources.toml
	grep '^sources\.' $(CONFIG) | diff - $(CHECKS_DIR)/power_sources.toml

# The tree is read on the router's extraction, and after a sign-off run on the
# sign-off command's own at SS, where the two differ most on long clock wires.
define clock_tree_check
	rm -rf $(1)
	mkdir -p $(1)
	for corner in $(sort $(3) $(4)); do \
	  for mode in $(sort $(CHECK_MODES) $(SLEW_MODES)); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_ROOT)/flow DESIGN_TOP=$(DESIGN_TOP) \
	    NETLIST=$(FINAL_NETLIST) SPEF=$(2) SDC=$(FLOW_SDC) \
	    SIGNOFF_MODE=$$mode CORNER=$$corner OUT=$(1)/clock_$${mode}_$$corner.csv \
	    $(ROUTER) $(FLOW_ROOT)/scripts/clock_tree_dump.tcl \
	    > $(1)/dump_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	python3 scripts/clock_check.py --dumps $(1) --out $(1) \
	  --modes $(CHECK_MODES) --slew-modes $(SLEW_MODES) \
	  --tree-corners $(3) --slew-corners $(4) \
	  --max-skew $(CLOCK_MAX_SKEW) --max-insertion $(CLOCK_MAX_INSERTION) \
	  --max-mode-difference $(CLOCK_MAX_MODE_DIFF)
endef

check-clock-tree: orfs-eco
	$(call clock_tree_check,$(CHECKS_DIR)/clock,$(FINAL_SPEF),$(TREE_CORNERS),$(SLEW_CORNERS))

check-clock-tree-signoff: orfs-eco
	test -s $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "check-clock-tree-signoff: no sign-off parasitics at SS"; exit 1; }
	$(call clock_tree_check,$(CHECKS_DIR)/clock_signoff,$(SIGNOFF_OUT)/parasitics/SS.spef,slow,slow)

# Every clock gate's enable is timed in every mode at SS and FF, one corner
# loaded a session. The switch's gates are held by case analysis in shift
# alone.
check-gate-timing: orfs-eco
	rm -rf $(CHECKS_DIR)/gates
	mkdir -p $(CHECKS_DIR)/gates
	for corner in $(TREE_CORNERS); do \
	  for mode in $(SLEW_MODES); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_ROOT)/flow DESIGN_TOP=$(DESIGN_TOP) \
	    NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC=$(FLOW_SDC) \
	    SIGNOFF_MODE=$$mode CORNER=$$corner OUT=$(CHECKS_DIR)/gates/gates_$${mode}_$$corner.csv \
	    $(ROUTER) $(FLOW_ROOT)/scripts/gate_timing.tcl > $(CHECKS_DIR)/gates/gates_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	python3 scripts/gate_check.py --dumps $(CHECKS_DIR)/gates --modes $(SLEW_MODES) --corners $(TREE_CORNERS) \
	  --constant 'shift:u_clock_switch.*' --out $(CHECKS_DIR)/gates/gate_check.txt

# The same dumps with the switch's gates untimed in mode_a at SS must fail.
GATE_PLANT_DIR = $(CHECKS_DIR)/gates/untimed

check-gate-timing-bad: check-gate-timing
	rm -rf $(GATE_PLANT_DIR)
	mkdir -p $(GATE_PLANT_DIR)
	cp $(CHECKS_DIR)/gates/gates_*.csv $(GATE_PLANT_DIR)/
	awk -F, -v OFS=, '$$1 ~ /^u_clock_switch[.]/ { $$5 = "none"; $$6 = "none" } { print }' \
	  $(CHECKS_DIR)/gates/gates_mode_a_slow.csv > $(GATE_PLANT_DIR)/gates_mode_a_slow.csv
	grep -c '^u_clock_switch[.].*,none,none,' $(GATE_PLANT_DIR)/gates_mode_a_slow.csv
	if python3 scripts/gate_check.py --dumps $(GATE_PLANT_DIR) --modes $(SLEW_MODES) --corners $(TREE_CORNERS) \
	  --constant 'shift:u_clock_switch.*' --out $(GATE_PLANT_DIR)/gate_check.txt > $(GATE_PLANT_DIR)/gate_check.log; then \
	  echo "check-gate-timing-bad: untimed switch gates in mode_a passed"; exit 1; \
	fi
	grep 'FAIL u_clock_switch[.].* setup is untimed in mode_a at slow' $(GATE_PLANT_DIR)/gate_check.txt

check-cell-mix: orfs-eco
	mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_mix.py --def $(FINAL_DEF) --lef $(CELL_LEFS) \
	  --row-height 0.27 --start-utilisation $(CORE_UTILIZATION) --max-growth $(UTILISATION_GROWTH) \
	  --max-slvt-share $(SLVT_MAX_SHARE) --out $(CHECKS_DIR)/cell_mix.txt

check-hold-buffers: orfs-eco
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DB=$(FINAL_RESULTS)/6_final.odb HOLD_REPORT=$(CHECKS_DIR)/hold_buffers.txt \
	  HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) $(ROUTER) $(FLOW_ROOT)/scripts/hold_buffers.tcl \
	  > $(CHECKS_DIR)/hold_buffers.log 2>&1 || { cat $(CHECKS_DIR)/hold_buffers.txt; exit 1; }
	cat $(CHECKS_DIR)/hold_buffers.txt

check-scan-shift: orfs-eco
	python3 scripts/scan_shift_sim.py $(FINAL_NETLIST) --chains $(FINAL_CHAINS) --work $(CHECKS_DIR)/scan_shift

check-reset:
	bash scripts/reset_xcheck.sh --work $(CHECKS_DIR)/reset_xcheck

# Assertions bound to the RTL: no macro access and no skid load in a cycle
# whose clock gate is closed, and every macro clocked through reset and the
# sweep, on the workload, reset and mode-switch runs of the testbench.
check-gate-enables:
	bash scripts/gate_assertions.sh --work $(CHECKS_DIR)/gate_assertions

# The switch is simulated as RTL, then cut from the routed netlist with its
# extracted delays at each tree corner, one corner loaded at a time.
check-clock-switch: orfs-eco
	python3 scripts/clock_switch_sim.py --work $(CHECKS_DIR)/clock_switch/rtl
	mkdir -p $(CHECKS_DIR)/sdf
	for corner in $(TREE_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_ROOT)/flow DESIGN_TOP=$(DESIGN_TOP) \
	  NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) CORNER=$$corner OUT=$(CHECKS_DIR)/sdf/$$corner.sdf \
	  $(ROUTER) $(FLOW_ROOT)/scripts/write_sdf.tcl > $(CHECKS_DIR)/sdf/$$corner.log 2>&1; \
	done
	status=0; \
	for corner in $(TREE_CORNERS); do \
	  python3 scripts/clock_switch_sim.py --netlist $(FINAL_NETLIST) --sdf $(CHECKS_DIR)/sdf/$$corner.sdf \
	    --corner $$corner --seeds 1 2 3 4 --work $(CHECKS_DIR)/clock_switch/$$corner || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures of the final layout
# ----------------------------------------------------------------------------
PICTURES_DIR = $(abspath $(BUILD_DIR))/pictures

.PHONY: pictures
pictures: orfs-eco
	mkdir -p $(PICTURES_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PREFIX=$(PICTURES_DIR)/final \
	  $(PICTURE) $(FLOW_ROOT)/flow/picture.tcl > $(PICTURES_DIR)/picture.log 2>&1
	python3 $(FLOW_ROOT)/flow/picture_units.py --def $(FINAL_DEF) --lef $(CELL_LEFS) --highlight gates revision \
	  --out $(PICTURES_DIR)/final_placement.png > $(PICTURES_DIR)/picture_units.log 2>&1
	python3 $(FLOW_ROOT)/flow/picture_units.py --def $(FINAL_DEF) --lef $(CELL_LEFS) --highlight spare --dim \
	  --out $(PICTURES_DIR)/final_spares.png > $(PICTURES_DIR)/picture_spares.log 2>&1
	ls -l $(PICTURES_DIR)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract LEF, netlist and SPEF of the routed block, its constraints by
# mode, and a timing model for each mode and corner, each written in a
# session of its own so that no corner's delays reach another's model.
VIEWS_DIR   = $(abspath $(BUILD_DIR))/views
VIEW_MODES  = mode_a mode_b shift
MODEL_MODES = mode_a mode_b
VIEW_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DB=$(FINAL_RESULTS)/6_final.odb FINAL_SPEF=$(FINAL_SPEF) \
              FLOW_SDC=$(FLOW_SDC) DESIGN_TOP=$(DESIGN_TOP)

.PHONY: views
views: orfs-eco
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/log
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP).v
	cp $(FINAL_SPEF) $(VIEWS_DIR)/$(DESIGN_TOP).spef
	python3 scripts/pin_table.py --def $(FINAL_DEF) --out $(VIEWS_DIR)/$(DESIGN_TOP)_pins.csv
	for corner in $(TREE_CORNERS); do \
	  table=$(CHECKS_DIR)/clock_switch/$$corner/clock_switch.csv; \
	  if [ ! $$table -nt $(FINAL_NETLIST) ]; then \
	    echo "views: no clock-switch results of this layout at $$corner (make check-clock-switch)"; exit 1; \
	  fi; \
	  cp $$table $(VIEWS_DIR)/$(DESIGN_TOP)_clock_switch_$$corner.csv; \
	done
	$(VIEW_ENV) VIEW=lef VIEW_FILE=$(VIEWS_DIR)/$(DESIGN_TOP).lef \
	  $(ROUTER) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/log/lef.log 2>&1
	for mode in $(VIEW_MODES); do \
	  $(VIEW_ENV) VIEW=sdc SIGNOFF_MODE=$$mode VIEW_FILE=$(VIEWS_DIR)/$(DESIGN_TOP)_$$mode.sdc \
	    $(ROUTER) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/log/sdc_$$mode.log 2>&1; \
	done
	for mode in $(MODEL_MODES); do \
	  for corner in $(SLEW_CORNERS); do \
	    $(VIEW_ENV) VIEW=model SIGNOFF_MODE=$$mode CORNER=$$corner \
	      VIEW_FILE=$(VIEWS_DIR)/$(DESIGN_TOP)_$${mode}_$$corner.lib \
	      $(ROUTER) $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/log/model_$${mode}_$$corner.log 2>&1; \
	  done; \
	done
	rm -f $(VIEWS_DIR)/*_undriven.sdc
	ls -l $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Package constraints in a plain timer
# ----------------------------------------------------------------------------
# Each mode's SDC of the package is read with only the package and the kit's
# slow Liberty, and must read without a message or a file access.
PACKAGE_CHECK_DIR = $(CHECKS_DIR)/package_sdc
PACKAGE_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PACKAGE_DIR=$(VIEWS_DIR) DESIGN_TOP=$(DESIGN_TOP)
PACKAGE_CHECK     = sta -no_splash -threads 2 -exit $(FLOW_ROOT)/scripts/check_package_sdc.tcl

.PHONY: check-package-sdc check-package-sdc-bad

check-package-sdc:
	rm -rf $(PACKAGE_CHECK_DIR)
	mkdir -p $(PACKAGE_CHECK_DIR)
	status=0; \
	for mode in $(VIEW_MODES); do \
	  $(PACKAGE_CHECK_ENV) SIGNOFF_MODE=$$mode $(PACKAGE_CHECK) > $(PACKAGE_CHECK_DIR)/$$mode.log 2>&1 || status=1; \
	  cat $(PACKAGE_CHECK_DIR)/$$mode.log; \
	done; \
	exit $$status

# Two broken copies of the mode_a SDC, one that sources a file and one with a
# misspelt port, must each fail the check for the reason planted.
check-package-sdc-bad:
	rm -rf $(PACKAGE_CHECK_DIR)/bad
	mkdir -p $(PACKAGE_CHECK_DIR)/bad
	sed '/^current_design/a source $(FLOW_SDC)' $(VIEWS_DIR)/$(DESIGN_TOP)_mode_a.sdc > $(PACKAGE_CHECK_DIR)/bad/sourced.sdc
	sed 's/get_ports {rst_n}/get_ports {rst_m}/' $(VIEWS_DIR)/$(DESIGN_TOP)_mode_a.sdc > $(PACKAGE_CHECK_DIR)/bad/misspelt.sdc
	for planted in "sourced:reaches a file" "misspelt:port 'rst_m' not found"; do \
	  name=$${planted%%:*}; log=$(PACKAGE_CHECK_DIR)/bad/$$name.log; \
	  if $(PACKAGE_CHECK_ENV) SIGNOFF_MODE=mode_a PACKAGE_SDC=$(PACKAGE_CHECK_DIR)/bad/$$name.sdc $(PACKAGE_CHECK) > $$log 2>&1; then \
	    echo "check-package-sdc-bad: $$name.sdc passed"; exit 1; \
	  fi; \
	  grep -q "$${planted#*:}" $$log || { echo "check-package-sdc-bad: $$name.sdc failed for another reason"; cat $$log; exit 1; }; \
	  sed -n '/^package SDC check/,$$p' $$log; \
	done

clean:
	rm -rf $(BUILD_DIR)/flow $(BUILD_DIR)/signoff
