# ============================================================================
# revision.mk : METAL_REV step of the revision cells, rehearsed
# ============================================================================

# The step works on a copy of the routed layout of the ECO stage, in a build
# folder of its own, and is never released. The database, DEF, GDS and
# netlist of the base are copied with it, so that every comparison is made
# with the layout that the step started from. It moves the buffer input of
# each stepped bit to the other tie and proves the result in the steps
# below. Each step is redone when its inputs change.
REVISION_DIR      = $(abspath $(BUILD_DIR))/revision
REVISION_BASE     = $(ECO_RESULTS)
REVISION_COPY     = $(REVISION_DIR)/base
REVISION_CHANGE   = $(REVISION_DIR)/change
REVISION_CHECKS   = $(REVISION_DIR)/checks
REVISION_VARIANT  = revision
REVISION_WORK     = $(REVISION_DIR)/orfs
REVISION_RESULTS  = $(REVISION_WORK)/results/asap7/$(DESIGN_TOP)/$(REVISION_VARIANT)
REVISION_LAYOUT   = $(REVISION_RESULTS)/6_final

# METAL_REV of rtl/ and the value that the step gives
REVISION_FROM    := $(shell sed -n "s/^ *localparam logic \[3:0\] *METAL_REV *= *4'h\([0-9A-Fa-f]\) *;.*/\1/p" \
                      $(FLOW_ROOT)/rtl/ord_pkg.sv)
REVISION_TO      ?= 1

.PHONY: revision-step revision-change revision-views revision-wiring revision-layers revision-cells \
        revision-rtl revision-timing revision-drc-windows revision-signoff

revision-step: revision-wiring revision-layers revision-cells equiv-revision equiv-revision-bad \
               revision-timing revision-signoff revision-drc-windows

# ----------------------------------------------------------------------------
# Step on a copy of the routed database
# ----------------------------------------------------------------------------
# global route layers of the step
REVISION_ROUTE_LAYERS ?= M2-M3

REVISION_BASE_FILES  = $(addprefix $(REVISION_BASE)/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_1_fill.sdc)
REVISION_STEP_INPUTS = $(REVISION_BASE_FILES) $(FLOW_ROOT)/flow/revision_step.tcl \
                       $(FLOW_ROOT)/flow/corners.tcl $(FLOW_ROOT)/flow/corner_libraries.tcl $(FLOW_SDC) $(FIRST_NETS_HOOK)

revision-change: orfs-eco
	test -n '$(REVISION_FROM)' || { echo 'revision-change: no METAL_REV in rtl/ord_pkg.sv'; exit 1; }
	key=$$({ cat $(REVISION_STEP_INPUTS); echo '$(REVISION_FROM) $(REVISION_TO) $(REVISION_ROUTE_LAYERS)'; } \
	       | sha256sum | cut -c1-16); \
	if [ ! -f $(REVISION_CHANGE)/changed.$$key ]; then \
	  rm -rf $(REVISION_CHANGE) $(REVISION_COPY) && mkdir -p $(REVISION_CHANGE) $(REVISION_COPY) && \
	  cp $(REVISION_BASE_FILES) $(REVISION_COPY)/ && \
	  $(ECO_ENV) SIGNOFF_MODE=mode_a REVISION_IN=$(REVISION_COPY)/6_final.odb \
	    REVISION_OUT=$(REVISION_CHANGE)/changed.odb REVISION_FROM=$(REVISION_FROM) REVISION_TO=$(REVISION_TO) \
	    REVISION_ROUTE_LAYERS=$(REVISION_ROUTE_LAYERS) FIRST_NETS_HOOK=$(FIRST_NETS_HOOK) REVISION_REPORT=$(REVISION_CHANGE)/change.txt \
	    $(ROUTER) $(FLOW_ROOT)/flow/revision_step.tcl > $(REVISION_CHANGE)/change.log 2>&1 || \
	    { tail -5 $(REVISION_CHANGE)/change.log; exit 1; }; \
	  touch $(REVISION_CHANGE)/changed.$$key; \
	fi
	cat $(REVISION_CHANGE)/change.txt

# Final views and GDS of the changed database, written by the flow as for
# the layout itself, in a work folder of the step's own
revision-views: revision-change
	key=$$(cat $(REVISION_CHANGE)/changed.odb $(FLOW_SDC) | sha256sum | cut -c1-16); \
	if [ ! -f $(REVISION_RESULTS)/done.$$key ]; then \
	  rm -rf $(REVISION_WORK) && mkdir -p $(REVISION_RESULTS) && \
	  cp $(REVISION_CHANGE)/changed.odb $(REVISION_RESULTS)/6_1_fill.odb && \
	  cp $(REVISION_COPY)/6_1_fill.sdc $(REVISION_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_MAKE) WORK_HOME=$(REVISION_WORK) FLOW_VARIANT=$(REVISION_VARIANT) do-6_report do-gds \
	    > $(REVISION_DIR)/views.log 2>&1 || { tail -5 $(REVISION_DIR)/views.log; exit 1; }; \
	  touch $(REVISION_RESULTS)/done.$$key; \
	fi
	ls $(REVISION_RESULTS)

# ----------------------------------------------------------------------------
# Cells, wires and layers against the base
# ----------------------------------------------------------------------------
# Only the nets that the step names may differ, and every cell keeps its
# master, status, place and orientation. A copy with one wire of another net
# taken out, and one with a cell moved, must each fail.
WIRING_CHECK = python3 scripts/wiring_changes.py --base $(REVISION_COPY)/6_final.def \
                 --changed $(REVISION_LAYOUT).def --nets $(REVISION_CHANGE)/change_nets.txt

revision-wiring: revision-views
	mkdir -p $(REVISION_CHECKS)
	$(WIRING_CHECK) --out $(REVISION_CHECKS)/wiring.txt
	$(WIRING_CHECK) --plant neighbour
	$(WIRING_CHECK) --plant cell

# Every layer of the GDS against the base's. Only the layers that the
# specification names may change (Emuwren-ORD specification, section 15.5),
# and a copy with an M3 shape added must fail.
REVISION_MASKS ?= M1 V1 M2
LAYER_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/compare_layers.py --base $(REVISION_COPY)/6_final.gds \
                --changed $(REVISION_LAYOUT).gds --top $(DESIGN_TOP) --metal-only --allowed $(REVISION_MASKS)

revision-layers: revision-views
	mkdir -p $(REVISION_CHECKS)
	$(LAYER_CHECK) --out $(REVISION_CHECKS)/layers.txt
	if $(LAYER_CHECK) --plant M3 --out $(REVISION_CHECKS)/layers_planted.txt; then \
	  echo 'revision-layers: a planted M3 shape passed the check'; exit 1; \
	fi
	grep -q '^layers outside .*: M3$$' $(REVISION_CHECKS)/layers_planted.txt || \
	  { echo 'revision-layers: the planted M3 shape failed for another reason'; exit 1; }
	@echo 'revision-layers: the planted M3 shape failed the check'

# The revision cells on the changed DEF must give the new METAL_REV, and
# not the old one.
revision-cells: revision-views
	$(REVISION_CHECK) --metal-rev $(REVISION_TO) --def $(REVISION_LAYOUT).def
	if $(REVISION_CHECK) --metal-rev $(REVISION_FROM) --def $(REVISION_LAYOUT).def; then \
	  echo 'revision-cells: the changed DEF passed with METAL_REV $(REVISION_FROM)'; exit 1; \
	fi
	@echo 'revision-cells: the changed DEF fails with METAL_REV $(REVISION_FROM), as it must'

# ----------------------------------------------------------------------------
# RTL with the new METAL_REV
# ----------------------------------------------------------------------------
# A copy of rtl/ that differs from it in the METAL_REV line alone
REVISION_RTL       = $(REVISION_DIR)/rtl
REVISION_RTL_FILES = $(addprefix $(REVISION_RTL)/,$(notdir $(RTL_FILES)))
REVISION_RTL_DONE  = $(REVISION_RTL)/done.$(call stage_key,$(RTL_FILES),$(REVISION_TO))

$(REVISION_RTL_DONE): $(RTL_FILES)
	rm -rf $(REVISION_RTL) $(REVISION_DIR)/rtl.diff
	mkdir -p $(REVISION_RTL)
	cp $(RTL_FILES) $(REVISION_RTL)/
	sed -i "s/^\( *localparam logic \[3:0\] *METAL_REV *= *\)4'h[0-9A-Fa-f]\( *;\)/\14'h$(REVISION_TO)\2/" \
	  $(REVISION_RTL)/ord_pkg.sv
	for file in $(RTL_FILES); do diff -u $$file $(REVISION_RTL)/$$(basename $$file) || true; done > $(REVISION_DIR)/rtl.diff
	test "$$(grep -c '^[-+][^-+]' $(REVISION_DIR)/rtl.diff)" = 2 && \
	  grep -q "^+++ $(REVISION_RTL)/ord_pkg.sv" $(REVISION_DIR)/rtl.diff && \
	  grep -q "^+ *localparam logic \[3:0\] *METAL_REV *= *4'h$(REVISION_TO) *;" $(REVISION_DIR)/rtl.diff || \
	  { echo 'revision-rtl: the copy of rtl/ does not differ in the METAL_REV line alone'; cat $(REVISION_DIR)/rtl.diff; exit 1; }
	touch $@

revision-rtl: $(REVISION_RTL_DONE)
	cat $(REVISION_DIR)/rtl.diff

# ----------------------------------------------------------------------------
# Timing on the sign-off extraction
# ----------------------------------------------------------------------------
# The sign-off command's parasitics check extracts the changed layout in a
# folder of its own, and every mode is timed on it at SS and FF.
REVISION_MODES        ?= mode_a mode_b shift
REVISION_SETUP_MARGIN ?= 5
REVISION_HOLD_MARGIN  ?= 2
REVISION_SIGNOFF       = signoff run $(CONFIG) -D build=$(BUILD_DIR) -D layout=$(REVISION_LAYOUT) -j $(SIGNOFF_JOBS)
REVISION_EXTRACT       = $(REVISION_DIR)/signoff_parasitics

revision-timing: revision-views
	key=$$(cat $(REVISION_LAYOUT).def $(REVISION_CHANGE)/change_nets.txt $(FLOW_ROOT)/flow/revision_timing.tcl \
	       $(FLOW_SDC) | sha256sum | cut -c1-16); \
	if [ ! -f $(REVISION_DIR)/timed.$$key ]; then \
	  rm -f $(REVISION_DIR)/timed.* $(REVISION_DIR)/timing.txt && rm -rf $(REVISION_EXTRACT) && \
	  start=$$(date +%s) && \
	  $(REVISION_SIGNOFF) --only parasitics --out $(REVISION_EXTRACT) > $(REVISION_DIR)/signoff_parasitics.log 2>&1 || \
	    { tail -5 $(REVISION_DIR)/signoff_parasitics.log; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s, exit 0" > $(REVISION_DIR)/signoff_parasitics.time; \
	  for mode in $(REVISION_MODES); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) SIGNOFF_MODE=$$mode REVISION_IN=$(REVISION_RESULTS)/6_final.odb \
	      REVISION_NETS=$(REVISION_CHANGE)/change_nets.txt REVISION_SPEF_DIR=$(REVISION_EXTRACT)/parasitics \
	      REVISION_TIMING=$(REVISION_DIR)/timing.txt \
	      REVISION_SETUP_MARGIN=$(REVISION_SETUP_MARGIN) REVISION_HOLD_MARGIN=$(REVISION_HOLD_MARGIN) \
	      $(ROUTER) $(FLOW_ROOT)/flow/revision_timing.tcl > $(REVISION_DIR)/timing_$$mode.log 2>&1 || \
	      { cat $(REVISION_DIR)/timing.txt; exit 1; }; \
	  done && \
	  touch $(REVISION_DIR)/timed.$$key; \
	fi
	cat $(REVISION_DIR)/timing.txt

# ----------------------------------------------------------------------------
# Sign-off checks of a metal-only change
# ----------------------------------------------------------------------------
# Each check runs on the changed layout with an output folder of its own,
# two at a time. equiv, rtl and gatesim compare the final netlist with the
# synthesis, the RTL and the testbench of rtl/, whose METAL_REV is the old
# one, so they must fail on the step, and the proof against the copy of
# rtl/ with the new METAL_REV (equiv-revision) stands in for them. equiv is
# run to see it fail. The function checks and size judge the RTL and the
# synthesis alone, which the step leaves as they are. ASAP7 has no antenna
# rules, and a run of the antenna check alone judges nothing, which fails.
# The frozen check holds the cells, the clock tree and every layer but M1,
# V1 and M2 to the base, from a configuration of its own.
REVISION_SIGNOFF_CHECKS ?= placement macros grid routing structure crossings lvs drc \
                           corners slack electrical clocks sdc constrained exceptions power ir
REVISION_SIGNOFF_FAILS  ?= equiv
REVISION_FROZEN          = signoff/emuwren_ord_revision.toml

# The drc check draws 96 of the die's 476 windows of 10 um, and its default
# draw misses the one window that the step changes (column 13, row 1). Seed
# 168 draws it.
REVISION_DRC_SEEDS ?= 168

revision-signoff: revision-timing
	key=$$(cat $(REVISION_LAYOUT).def $(REVISION_LAYOUT).gds $(CONFIG) $(REVISION_FROZEN) | sha256sum | cut -c1-16); \
	run() { \
	  name=$$1; shift; \
	  if [ -f $(REVISION_DIR)/signoff_$$name/passed.$$key ]; then return 0; fi; \
	  rm -rf $(REVISION_DIR)/signoff_$$name; start=$$(date +%s); \
	  signoff run "$$@" -D build=$(BUILD_DIR) -D layout=$(REVISION_LAYOUT) -j $(SIGNOFF_JOBS) \
	    --out $(REVISION_DIR)/signoff_$$name > $(REVISION_DIR)/signoff_$$name.log 2>&1 && result=0 || result=$$?; \
	  echo "$$(( $$(date +%s) - start )) s, exit $$result" > $(REVISION_DIR)/signoff_$$name.time; \
	  if [ $$result -eq 0 ]; then touch $(REVISION_DIR)/signoff_$$name/passed.$$key; fi; \
	  return $$result; \
	}; \
	status=0; \
	set -- $(REVISION_SIGNOFF_CHECKS); \
	while [ $$# -gt 0 ]; do \
	  run $$1 $(CONFIG) --only $$1 & first=$$!; second=; \
	  if [ $$# -gt 1 ]; then run $$2 $(CONFIG) --only $$2 & second=$$!; fi; \
	  wait $$first || status=1; \
	  if [ -n "$$second" ]; then wait $$second || status=1; shift; fi; \
	  shift; \
	done; \
	for seed in $(REVISION_DRC_SEEDS); do \
	  run drc_seed$$seed $(CONFIG) --only drc --seed $$seed || status=1; \
	done; \
	run frozen $(REVISION_FROZEN) --only frozen || status=1; \
	for name in $(REVISION_SIGNOFF_FAILS); do \
	  if [ ! -f $(REVISION_DIR)/signoff_$$name/failed.$$key ]; then \
	    if run $$name $(CONFIG) --only $$name; then \
	      echo "revision-signoff: $$name passed on the step"; status=1; \
	    elif grep -q "^FAIL  $$name " $(REVISION_DIR)/signoff_$$name.log; then \
	      touch $(REVISION_DIR)/signoff_$$name/failed.$$key; \
	    else \
	      echo "revision-signoff: $$name did not run to its verdict"; status=1; \
	    fi; \
	  fi; \
	done; \
	for name in parasitics $(REVISION_SIGNOFF_CHECKS) $(addprefix drc_seed,$(REVISION_DRC_SEEDS)) frozen \
	            $(REVISION_SIGNOFF_FAILS); do \
	  line=$$(grep -h '^\(PASS\|FAIL\|N/A\|OPEN\) ' $(REVISION_DIR)/signoff_$$name.log || echo "FAIL  $$name: no check line"); \
	  echo "$$line   (signoff_$$name, $$(cat $(REVISION_DIR)/signoff_$$name.time 2>/dev/null || echo 'not run now'))"; \
	done | tee $(REVISION_DIR)/signoff.txt; \
	exit $$status

# The changed wires must each lie in a window that a DRC draw checked.
revision-drc-windows: revision-signoff
	mkdir -p $(REVISION_CHECKS)
	python3 scripts/drc_windows.py --base-def $(REVISION_COPY)/6_final.def --changed-def $(REVISION_LAYOUT).def \
	  --draws $(REVISION_DIR)/signoff_drc/drc $(addsuffix /drc,$(addprefix $(REVISION_DIR)/signoff_drc_seed,$(REVISION_DRC_SEEDS))) \
	  --list --all | tee $(REVISION_CHECKS)/drc_windows.txt
