# ============================================================================
# metal.mk : metal-only change of release 1.3 on the spares of release 1.2
# ============================================================================

# The routed layout of release 1.2 is rebuilt (release 1.1 base, then the
# ordering control stage) and checked against the hashes of its release run.
# The change list of eco/metal_change.tsv is applied to it, the changed nets
# are routed, and timing is judged on the sign-off command's extraction.
METAL_VARIANT   ?= metal
METAL_SYNTH      = $(FLOW_BUILD)/metal_synth
METAL_WORK       = $(ORFS_WORK)/metal
METAL_RESULTS    = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(METAL_VARIANT)
METAL_LOGS       = $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/$(METAL_VARIANT)
METAL_CHANGES    = $(FLOW_ROOT)/eco/metal_change.tsv
METAL_RTL        = $(addprefix $(FLOW_ROOT)/,$(RTL_SOURCES))

# Highest layer of the change's global route
METAL_TOP_LAYER ?= M3

# margins of the timing that ends the stage, in ps
METAL_SETUP_MARGIN ?= 5
METAL_HOLD_MARGIN  ?= 2
METAL_MODES        ?= mode_a mode_b shift

METAL_SYNTH_KEY := $(call stage_key,$(METAL_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(DESIGN_TOP) $(WINDOW_DEPTH))
METAL_SYNTH_DONE = $(METAL_SYNTH)/done.$(METAL_SYNTH_KEY)

.PHONY: metal-synth check-order-base order-hashes metal-change metal-timing metal-eco

# ----------------------------------------------------------------------------
# Synthesis of rtl/, the reference of the sign-off command's equivalence
# ----------------------------------------------------------------------------
metal-synth: $(METAL_SYNTH_DONE)

$(METAL_SYNTH_DONE):
	rm -rf $(METAL_SYNTH)
	mkdir -p $(METAL_SYNTH)
	cd $(FLOW_ROOT) && \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(METAL_RTL)" \
	  SYNTH_PARAMS="WINDOW_DEPTH=$(WINDOW_DEPTH)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT=$(METAL_SYNTH) SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(METAL_SYNTH)/synth.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# The base against release 1.2
# ----------------------------------------------------------------------------
# The rebuilt layout of release 1.2 must equal that of its release run byte
# for byte. The GDS carries its write date and is left out.
ORDER_HASHES = $(FLOW_ROOT)/eco/release_1.2.sha256

check-order-base: order-eco
	cd $(ORDER_RESULTS) && grep -v '^#' $(ORDER_HASHES) | sha256sum --check --strict

order-hashes: order-eco
	{ echo '# Release 1.2 layout (run r11), from the release run of commit $(ORDER_COMMIT).'; \
	  echo '# Written by make order-hashes on that layout; make check-order-base compares.'; \
	  cd $(ORDER_RESULTS) && sha256sum $(BASE_FILES); } > $(ORDER_HASHES)

# ----------------------------------------------------------------------------
# Change list on the routed database
# ----------------------------------------------------------------------------
METAL_ENV = $(ECO_ENV) SIGNOFF_MODE=mode_a METAL_TOP_LAYER=$(METAL_TOP_LAYER)

metal-change: check-order-base
	key=$$({ cat $(ORDER_RESULTS)/6_final.odb $(ORDER_WORK)/scan_chains.tsv $(METAL_CHANGES) \
	         $(FLOW_ROOT)/flow/metal_eco.tcl $(FLOW_SDC); echo '$(METAL_TOP_LAYER)'; } | sha256sum | cut -c1-16); \
	if [ ! -f $(METAL_WORK)/changed.$$key ]; then \
	  rm -rf $(METAL_WORK) && mkdir -p $(METAL_WORK) && \
	  $(METAL_ENV) METAL_IN=$(ORDER_RESULTS)/6_final.odb METAL_OUT=$(METAL_WORK)/changed.odb \
	    METAL_CHANGES=$(METAL_CHANGES) METAL_REPORT=$(METAL_WORK)/change.txt \
	    METAL_CHAINS_IN=$(ORDER_WORK)/scan_chains.tsv METAL_CHAINS_OUT=$(METAL_WORK)/scan_chains.tsv \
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
metal-eco: metal-timing metal-synth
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
# Layers against release 1.2
# ----------------------------------------------------------------------------
# The base layers must be unchanged, and the metal and via layers that the
# change touches are the masks to be cut again.
METAL_LAYERS = $(CHECKS_DIR)/layers

.PHONY: check-layers

check-layers: metal-eco
	rm -rf $(METAL_LAYERS)
	mkdir -p $(METAL_LAYERS)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/compare_layers.py --base $(ORDER_RESULTS)/6_final.gds \
	  --changed $(METAL_RESULTS)/6_final.gds --top $(DESIGN_TOP) --metal-only --out $(METAL_LAYERS)/layers.txt
