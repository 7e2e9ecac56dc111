# ============================================================================
# flow.mk : synthesis and its settings
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

BUILD_DIR    ?= build
FLOW_BUILD   ?= $(abspath $(BUILD_DIR))/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_TOP   ?= emuwren_ord
RTL_FILES    ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/emuwren_ord.sdc

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# synthesis
# the RTL's own default, unless a trial sets another
WINDOW_DEPTH      ?= $(shell sed -n 's/.*parameter int WINDOW_DEPTH *= *\([0-9]*\).*/\1/p' $(FLOW_ROOT)/rtl/emuwren_ord.sv)

# floorplan, read by the plan script
CORE_UTILIZATION  ?= 54
CORE_ASPECT_RATIO ?= 2.5
MACRO_ROW_X       ?= 20
MACRO_HALO        ?= 1.08
CHANNEL_MOUTH     ?= 4.32

# reports
WINDOW_UNIT       ?= u_window
PICK_LOOP_CELLS   ?= $(WINDOW_UNIT).g_row*

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Each key hashes the stage's scripts and settings with the key of the stage
# before it, and names the stamp that marks the stage done.
stage_key = $(shell { cat $(1) 2>/dev/null || echo missing; echo '$(2)'; } | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call stage_key,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(DESIGN_TOP) $(WINDOW_DEPTH) $(RTL_FILES))

SYNTH_DONE     = $(FLOW_BUILD)/synth/done.$(SYNTH_KEY)

.PHONY: synth

synth: $(SYNTH_DONE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SYNTH_DONE):
	rm -rf $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_BUILD)/synth
	cd $(FLOW_ROOT) && \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_PARAMS="WINDOW_DEPTH=$(WINDOW_DEPTH)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(FLOW_BUILD)/synth/synth.log 2>&1
	touch $@

# equivalence of the placed netlist with the RTL
include $(FLOW_ROOT)/tools/equivalence.mk
