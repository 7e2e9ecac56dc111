# ============================================================================
# metal.mk : metal-only change on the spares of the routed layout
# ============================================================================

# A later change of release 2.0 that only rewires spare cells starts from the
# layout of the ECO stage. Its change list names, by cluster, instance and
# pin, every spare used and every net cut or joined (flow/metal_eco.tcl
# reads it). The changed nets are routed, and timing is judged on the
# sign-off command's extraction. No change list is given by default.
METAL_VARIANT   ?= metal
METAL_WORK       = $(ORFS_WORK)/metal
METAL_RESULTS    = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(METAL_VARIANT)
METAL_LOGS       = $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/$(METAL_VARIANT)
METAL_CHANGES   ?=
METAL_BASE       = $(ECO_RESULTS)
METAL_CHAINS     = $(ORFS_WORK)/reports/asap7/$(DESIGN_TOP)/$(ORFS_VARIANT)/scan_chains.tsv

# Highest layer of the change's global route
METAL_TOP_LAYER ?= M3

# margins of the timing that ends the stage, in ps
METAL_SETUP_MARGIN ?= 5
METAL_HOLD_MARGIN  ?= 2
METAL_MODES        ?= mode_a mode_b shift

.PHONY: metal-change metal-timing metal-eco check-layers

# ----------------------------------------------------------------------------
# Change list on the routed database
# ----------------------------------------------------------------------------
METAL_ENV = $(ECO_ENV) SIGNOFF_MODE=mode_a METAL_TOP_LAYER=$(METAL_TOP_LAYER)

metal-change: orfs-eco
	test -n '$(METAL_CHANGES)' || { echo 'metal-change: give the change list as METAL_CHANGES'; exit 1; }
	key=$$({ cat $(METAL_BASE)/6_final.odb $(METAL_CHAINS) $(METAL_CHANGES) \
	         $(FLOW_ROOT)/flow/metal_eco.tcl $(FLOW_SDC); echo '$(METAL_TOP_LAYER)'; } | sha256sum | cut -c1-16); \
	if [ ! -f $(METAL_WORK)/changed.$$key ]; then \
	  rm -rf $(METAL_WORK) && mkdir -p $(METAL_WORK) && \
	  $(METAL_ENV) METAL_IN=$(METAL_BASE)/6_final.odb METAL_OUT=$(METAL_WORK)/changed.odb \
	    METAL_CHANGES=$(METAL_CHANGES) METAL_REPORT=$(METAL_WORK)/change.txt \
	    METAL_CHAINS_IN=$(METAL_CHAINS) METAL_CHAINS_OUT=$(METAL_WORK)/scan_chains.tsv \
	    $(ROUTER) $(FLOW_ROOT)/flow/metal_eco.tcl > $(METAL_WORK)/change.log 2>&1 && \
	  touch $(METAL_WORK)/changed.$$key; \
	fi
	cat $(METAL_WORK)/change.txt

# ----------------------------------------------------------------------------
# Timing on the sign-off extraction
# ----------------------------------------------------------------------------
# The changed layout is extracted with the sign-off command's parasitics
# check, in a folder of its own, and every mode is timed on it. The stage
# ends only on an extraction that finds nothing under the margins.
metal-timing: metal-change
	key=$$(cat $(METAL_WORK)/changed.odb $(FLOW_ROOT)/flow/metal_timing.tcl $(FLOW_SDC) | sha256sum | cut -c1-16); \
	if [ ! -f $(METAL_WORK)/timed.$$key ]; then \
	  rm -f $(METAL_WORK)/timed.* $(METAL_WORK)/timing.txt && \
	  rm -rf $(METAL_WORK)/extract && \
	  signoff run $(CONFIG) --only parasitics -D build=$(BUILD_DIR) -D layout=$(METAL_WORK)/changed -j $(SIGNOFF_JOBS) \
	    --out $(METAL_WORK)/extract > $(METAL_WORK)/extract.log 2>&1 || \
	    { tail -5 $(METAL_WORK)/extract.log; exit 1; }; \
	  for mode in $(METAL_MODES); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) SIGNOFF_MODE=$$mode METAL_IN=$(METAL_WORK)/changed.odb \
	      METAL_SPEF_DIR=$(METAL_WORK)/extract/parasitics METAL_REPORT=$(METAL_WORK)/timing.txt \
	      METAL_SETUP_MARGIN=$(METAL_SETUP_MARGIN) METAL_HOLD_MARGIN=$(METAL_HOLD_MARGIN) \
	      $(ROUTER) $(FLOW_ROOT)/flow/metal_timing.tcl > $(METAL_WORK)/timing_$$mode.log 2>&1 || \
	      { cat $(METAL_WORK)/timing.txt; exit 1; }; \
	  done && \
	  touch $(METAL_WORK)/timed.$$key; \
	fi
	cat $(METAL_WORK)/timing.txt

# ----------------------------------------------------------------------------
# Final views of the changed layout
# ----------------------------------------------------------------------------
metal-eco: metal-timing
	key=$$(cat $(METAL_WORK)/changed.odb $(FLOW_SDC) | sha256sum | cut -c1-16); \
	if [ ! -f $(METAL_RESULTS)/done.$$key ]; then \
	  rm -rf $(METAL_RESULTS) $(METAL_LOGS) && mkdir -p $(METAL_RESULTS) $(METAL_LOGS) && \
	  cp $(METAL_WORK)/changed.odb $(METAL_RESULTS)/6_1_fill.odb && \
	  cp $(ORFS_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_MAKE) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds && \
	  touch $(METAL_RESULTS)/done.$$key; \
	fi
	ls $(METAL_RESULTS)

# ----------------------------------------------------------------------------
# Layers against the base layout
# ----------------------------------------------------------------------------
# The base layers must be unchanged, and the metal and via layers that the
# change touches are the masks to be cut again.
METAL_LAYERS = $(CHECKS_DIR)/layers


check-layers: metal-eco
	rm -rf $(METAL_LAYERS)
	mkdir -p $(METAL_LAYERS)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/compare_layers.py --base $(METAL_BASE)/6_final.gds \
	  --changed $(METAL_RESULTS)/6_final.gds --top $(DESIGN_TOP) --metal-only --out $(METAL_LAYERS)/layers.txt
