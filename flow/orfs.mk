# ============================================================================
# orfs.mk : layout stages run by the ORFS makefile
# ============================================================================

ORFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(origin SYNTH_DONE),undefined)
include $(ORFS_ROOT)/flow/flow.mk
endif
include $(ORFS_ROOT)/tools/orfs.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ORFS_WORK     ?= $(abspath $(BUILD_DIR))/orfs
ORFS_VARIANT  ?= base
ORFS_CONFIG   := $(ORFS_ROOT)/flow/config.mk
ORFS_RESULTS   = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(ORFS_VARIANT)
ORFS_PLAN_DIR  = $(ORFS_WORK)/plan
ORFS_LEFS      = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)

# The platform sets DONT_USE_CELLS with a plain assignment after reading the
# design configuration, so the list is given on the command line. It is the
# synthesis list with SLVT added, which the post-tree hook lifts for setup.
ORFS_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN* *_ASAP7_75t_SL

# The synthesis outputs are marked old with -o, so that the stock rules do
# not run synthesis again on every call. The rules below bring in a new
# netlist or SDC and remove 1_synth.odb, which redoes every later stage. The
# stock GDS merge also hangs on a phony check of the layout viewer, and would
# run on every call without the last -o. CORE_UTILIZATION is cleared
# because the plan gives the core by its areas, and the flow refuses both.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ORFS_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(ORFS_VARIANT) \
  SYNTH_NETLIST_FILES=$(FLOW_BUILD)/synth/synth.v FLOORPLAN_PLAN=$(ORFS_PLAN_DIR)/plan.tcl CORE_UTILIZATION= \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(ORFS_TOOLS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc -o check-klayout

PLAN_KEY  := $(call stage_key,$(FLOW_ROOT)/flow/floorplan.py,$(SYNTH_KEY) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(MACRO_ROW_X) $(MACRO_HALO) $(CHANNEL_MOUTH))
PLAN_DONE  = $(ORFS_PLAN_DIR)/done.$(PLAN_KEY)

ORFS_INPUTS = $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(PLAN_DONE)

.PHONY: orfs-place orfs-final orfs-eco orfs-check-floorplan orfs-place-timing

orfs-place: $(ORFS_INPUTS)
	$(ORFS_MAKE) place

orfs-final: $(ORFS_INPUTS)
	$(ORFS_MAKE) finish

# Placed timing of the two functional modes, by unit and with the window's
# pick-and-clear loop, from placement parasitics.
PLACE_TIMING_MODES ?= mode_a mode_b

orfs-place-timing: orfs-place
	mkdir -p $(ORFS_WORK)/place_timing
	for mode in $(PLACE_TIMING_MODES); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) FLOW_SDC=$(FLOW_SDC) SIGNOFF_MODE=$$mode \
	  PLACE_DB=$(ORFS_RESULTS)/3_place.odb TIMING_REPORT=$(ORFS_WORK)/place_timing/timing_$$mode.txt \
	  PICK_LOOP_CELLS="$(PICK_LOOP_CELLS)" WINDOW_UNIT=$(WINDOW_UNIT) \
	  $(ROUTER) $(FLOW_ROOT)/flow/timing.tcl > $(ORFS_WORK)/place_timing/timing_$$mode.log 2>&1 || exit 1; \
	done
	head -4 $(ORFS_WORK)/place_timing/timing_*.txt

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO stage starts from the routed and filled database of the flow and
# works through the sign-off modes in turn, each in a session of its own
# (flow/eco.tcl). Its database becomes the filled database of a flow variant
# of its own, from which the flow writes the final views and the GDS. The
# stage is redone when its input database, scripts or settings change.
# The setup margin keeps later layouts at release 2.0's worst setup slack
# (+24.3 ps at SS, run r15) or better, since a margin of 15 ps left a window
# pick path at +16.7 ps in a trial of release 2.1.
ECO_VARIANT       ?= eco
ECO_MODES         ?= mode_a mode_b shift
ECO_SETUP_MARGIN  ?= 25
ECO_HOLD_MARGIN   ?= 8
ECO_MAX_ENDS      ?= 200
ECO_MAX_HOLD_ENDS ?= 5000
ECO_ROUNDS        ?= 3
ECO_SLEW_MARGIN   ?= 10
ECO_REPEATER      ?= BUFx12f_ASAP7_75t_R

# clock-path transition limit of the constraints, in ps
ECO_CLOCK_SLEW_LIMIT ?= 80

# farthest load of a revision buffer without a repeater, in um
ECO_REVISION_REACH ?= 100

ECO_RESULTS       = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_LOGS          = $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_SCRIPTS       = $(addprefix $(FLOW_ROOT)/flow/,eco.tcl extract.tcl corners.tcl corner_libraries.tcl vt_budget.tcl) $(FLOW_SDC) \
                    $(ROUTER_HOOK)
ECO_SETTINGS      = $(ECO_MODES) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_ENDS) $(ECO_MAX_HOLD_ENDS) \
                    $(ECO_ROUNDS) $(ECO_SLEW_MARGIN) $(ECO_REPEATER) $(ECO_CLOCK_SLEW_LIMIT) $(ECO_REVISION_REACH)
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_ENDS=$(ECO_MAX_ENDS) ECO_MAX_HOLD_ENDS=$(ECO_MAX_HOLD_ENDS) \
  ECO_ROUNDS=$(ECO_ROUNDS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_REPEATER=$(ECO_REPEATER) ROUTER_HOOK=$(ROUTER_HOOK) \
  ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) ECO_REVISION_REACH=$(ECO_REVISION_REACH) \
  ECO_REPORT=$(ECO_LOGS)/eco_report.txt \
  $(shell $(ORFS_MAKE) print-SLVT_SHARE print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-CLOCK_MIN_LAYER \
            print-CLOCK_MAX_LAYER 2>/dev/null | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1=\2/p') \
  FILL_CELLS="$(shell $(ORFS_MAKE) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')" \
  CTS_BUF_LIST="$(shell $(ORFS_MAKE) print-CTS_BUF_LIST 2>/dev/null | sed -n 's/^CTS_BUF_LIST: //p')"

orfs-eco: orfs-final
	key=$$({ cat $(ORFS_RESULTS)/6_1_fill.odb $(ECO_SCRIPTS); echo '$(ECO_SETTINGS)'; } | sha256sum | cut -c1-16); \
	if [ ! -f $(ECO_RESULTS)/done.$$key ]; then \
	  rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	  db=$(ORFS_RESULTS)/6_1_fill.odb && \
	  for mode in $(ECO_MODES); do \
	    $(ECO_ENV) SIGNOFF_MODE=$$mode ECO_IN=$$db ECO_OUT=$(ECO_RESULTS)/eco_$$mode.odb \
	      $(ROUTER) $(FLOW_ROOT)/flow/eco.tcl > $(ECO_LOGS)/eco_$$mode.log 2>&1 || exit 1; \
	    db=$(ECO_RESULTS)/eco_$$mode.odb; \
	  done && \
	  cp $$db $(ECO_RESULTS)/6_1_fill.odb && cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
	  touch $(ECO_RESULTS)/done.$$key; \
	fi
	cat $(ECO_LOGS)/eco_report.txt

# ----------------------------------------------------------------------------
# Synthesis results
# ----------------------------------------------------------------------------
# A file is replaced only when its content changes, so that a synthesis run
# that gives the same netlist leaves the layout as it is.
define bring_in
	mkdir -p $(ORFS_RESULTS)
	if ! cmp -s $(1) $@; then cp $(1) $@ && rm -f $(ORFS_RESULTS)/1_synth.odb; fi
	touch $@
endef

$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_DONE)
	$(call bring_in,$(FLOW_BUILD)/synth/synth.v)

$(ORFS_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	$(call bring_in,$(FLOW_SDC))

# ----------------------------------------------------------------------------
# Floorplan plan
# ----------------------------------------------------------------------------
# The plan is rewritten only when it changes, since the floorplan stage
# follows its date.
$(PLAN_DONE): $(SYNTH_DONE)
	rm -f $(ORFS_PLAN_DIR)/done.*
	mkdir -p $(ORFS_PLAN_DIR)
	python3 $(FLOW_ROOT)/flow/floorplan.py \
	  --netlist $(FLOW_BUILD)/synth/synth.v \
	  --lef $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef) \
	  --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT_RATIO) \
	  --row-x $(MACRO_ROW_X) --macro-halo $(MACRO_HALO) --mouth-depth $(CHANNEL_MOUTH) \
	  --tcl $(ORFS_PLAN_DIR)/plan.new.tcl --report $(ORFS_PLAN_DIR)/plan.txt > /dev/null
	if cmp -s $(ORFS_PLAN_DIR)/plan.new.tcl $(ORFS_PLAN_DIR)/plan.tcl; then \
	  rm $(ORFS_PLAN_DIR)/plan.new.tcl; \
	else \
	  mv $(ORFS_PLAN_DIR)/plan.new.tcl $(ORFS_PLAN_DIR)/plan.tcl; \
	fi
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The routing layers and the halo are read back from the flow, so that the
# check sees the values that the stages ran with.
orfs-check-floorplan: orfs-place
	$(ORFS_MAKE) print-MACRO_HALO print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1 ?= \2/p' > $(ORFS_WORK)/settings.mk
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(ORFS_RESULTS)/2_floorplan.def \
	  --placed $(ORFS_RESULTS)/3_place.def \
	  --settings $(ORFS_WORK)/settings.mk \
	  --lef $(ORFS_LEFS)
