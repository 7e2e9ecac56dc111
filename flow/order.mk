# ============================================================================
# order.mk : ordering control change on the routed layout of release 1.1
# ============================================================================

# The changed RTL in rtl/ is synthesized with the release script, its changed
# cones are copied into the routed database of release 1.1, and the result is
# repaired on the sign-off command's extraction. The final views come from a
# flow variant of its own.
ORDER_VARIANT   ?= order
ORDER_SYNTH      = $(FLOW_BUILD)/order_synth
ORDER_WORK       = $(ORFS_WORK)/order
ORDER_RESULTS    = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(ORDER_VARIANT)
ORDER_LOGS       = $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/$(ORDER_VARIANT)
ORDER_BASE       = $(ECO_RESULTS)/6_final.odb
BASE_CHAINS      = $(ORFS_WORK)/reports/asap7/$(DESIGN_TOP)/$(ORFS_VARIANT)/scan_chains.tsv
ORDER_COMMIT    ?= 288b606
ORDER_RTL_DIR    = $(FLOW_BUILD)/order_rtl
ORDER_RTL        = $(addprefix $(ORDER_RTL_DIR)/,$(RTL_SOURCES))

# The registers that the change may touch. The stage stops if synthesis gives
# any other set.
ORDER_REGISTERS  = u_config.order_ctrl[0]$$_DFFE_PP_ u_config.order_ctrl[1]$$_DFFE_PP_ \
                   u_rob.xfer_attr[42]$$_DFF_P_ u_rob.xfer_attr[43]$$_DFF_P_ \
                   u_rob.xfer_attr[89]$$_DFF_P_ u_rob.xfer_attr[90]$$_DFF_P_ \
                   u_rob.xfer_word[96]$$_DFF_P_ u_rob.xfer_word[97]$$_DFF_P_ \
                   u_rob.xfer_word[256]$$_DFF_P_ u_rob.xfer_word[257]$$_DFF_P_

# spare cells as a share of the layout's cells, in percent
SPARE_SHARE     ?= 1

ORDER_SYNTH_KEY := $(call stage_key,$(addprefix $(FLOW_ROOT)/,$(RTL_SOURCES)) $(LOCK_PATCH) $(FLOW_SDC) $(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(DESIGN_TOP) $(WINDOW_DEPTH) $(ORDER_COMMIT))
ORDER_SYNTH_DONE = $(ORDER_SYNTH)/done.$(ORDER_SYNTH_KEY)
ORDER_SCRIPTS    = $(addprefix $(FLOW_ROOT)/flow/,order_cones.py order_netlist.tcl order_eco.tcl order_spares.tcl) \
                   $(CHANGE_HOOK)
ORDER_ENV        = $(ECO_ENV) CHANGE_HOOK=$(CHANGE_HOOK) ORDER_CONES=$(ORDER_WORK)/cones.tcl ORDER_SPARES=$(FLOW_ROOT)/flow/order_spares.tcl \
                   SPARE_SHARE=$(SPARE_SHARE)

.PHONY: order-synth order-insert

order-synth: $(ORDER_SYNTH_DONE)

# ----------------------------------------------------------------------------
# Synthesis of the release 1.2 RTL
# ----------------------------------------------------------------------------
$(ORDER_SYNTH_DONE):
	rm -rf $(ORDER_SYNTH)
	mkdir -p $(ORDER_SYNTH)
	bash $(FLOW_ROOT)/flow/base_rtl.sh $(ORDER_RTL_DIR) $(ORDER_COMMIT) $(LOCK_PATCH)
	cd $(FLOW_ROOT) && \
	  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(ORDER_RTL)" \
	  SYNTH_PARAMS="WINDOW_DEPTH=$(WINDOW_DEPTH)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT=$(ORDER_SYNTH) SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(ORDER_SYNTH)/synth.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Cones into the routed database
# ----------------------------------------------------------------------------
# The stage is redone when the base database, the new netlist, its scripts or
# its settings change.
order-insert: check-base order-synth
	key=$$({ cat $(ORDER_BASE) $(ORDER_SYNTH)/synth.v $(ORDER_SCRIPTS); echo '$(ORDER_REGISTERS) $(SPARE_SHARE)'; } \
	       | sha256sum | cut -c1-16); \
	if [ ! -f $(ORDER_WORK)/inserted.$$key ]; then \
	  rm -rf $(ORDER_WORK) && mkdir -p $(ORDER_WORK) && \
	  python3 $(FLOW_ROOT)/flow/order_cones.py --base $(FLOW_BUILD)/synth/synth.v --new $(ORDER_SYNTH)/synth.v \
	    --lef $(ORFS_LEFS) --expected $(foreach register,$(ORDER_REGISTERS),'$(register)') \
	    --tcl $(ORDER_WORK)/cones.tcl --report $(ORDER_WORK)/cones.txt && \
	  $(ORDER_ENV) ORDER_IN=$(ORDER_BASE) ORDER_NETLIST=$(ORDER_WORK)/changed.v ORDER_REPORT=$(ORDER_WORK)/insert.txt \
	    ORDER_CHAINS_IN=$(BASE_CHAINS) ORDER_CHAINS_OUT=$(ORDER_WORK)/scan_chains.tsv \
	    $(ROUTER) $(FLOW_ROOT)/flow/order_netlist.tcl > $(ORDER_WORK)/netlist.log 2>&1 && \
	  $(ORDER_ENV) ORDER_IN=$(ORDER_BASE) ORDER_NETLIST=$(ORDER_WORK)/changed.v ORDER_OUT=$(ORDER_WORK)/inserted.odb \
	    ORDER_REPORT=$(ORDER_WORK)/insert.txt SIGNOFF_MODE=mode_a \
	    $(ROUTER) $(FLOW_ROOT)/flow/order_eco.tcl > $(ORDER_WORK)/insert.log 2>&1 && \
	  touch $(ORDER_WORK)/inserted.$$key; \
	fi
	cat $(ORDER_WORK)/cones.txt $(ORDER_WORK)/insert.txt | grep -v '^  '

# ----------------------------------------------------------------------------
# Repair on the sign-off extraction
# ----------------------------------------------------------------------------
# Each round extracts the layout with the sign-off command's parasitics check,
# in a folder of its own, and repairs the modes in turn on those parasitics. A
# round that finds nothing under the margins ends the stage.
ORDER_SETUP_MARGIN ?= 5
ORDER_HOLD_MARGIN  ?= 2
ORDER_ROUNDS       ?= 3
ORDER_MODES        ?= mode_a mode_b shift
ORDER_REPAIR_ENV    = $(ECO_ENV) CHANGE_HOOK=$(CHANGE_HOOK) ORDER_SETUP_MARGIN=$(ORDER_SETUP_MARGIN) ORDER_HOLD_MARGIN=$(ORDER_HOLD_MARGIN)
ORDER_REPAIR_KEYS   = $(ORDER_SETUP_MARGIN) $(ORDER_HOLD_MARGIN) $(ORDER_ROUNDS) $(ORDER_MODES)

.PHONY: order-repair order-eco

order-repair: order-insert
	key=$$({ cat $(ORDER_WORK)/inserted.odb $(FLOW_ROOT)/flow/order_repair.tcl $(CHANGE_HOOK) $(FLOW_SDC); \
	         echo '$(ORDER_REPAIR_KEYS)'; } | sha256sum | cut -c1-16); \
	if [ ! -f $(ORDER_WORK)/repaired.$$key ]; then \
	  rm -f $(ORDER_WORK)/repaired.* $(ORDER_WORK)/repair.txt && \
	  db=$(ORDER_WORK)/inserted && \
	  for round in $$(seq 1 $(ORDER_ROUNDS)); do \
	    rm -rf $(ORDER_WORK)/extract_$$round && \
	    signoff run $(CONFIG) --only parasitics -D build=$(BUILD_DIR) -D layout=$$db -j $(SIGNOFF_JOBS) \
	      --out $(ORDER_WORK)/extract_$$round > $(ORDER_WORK)/extract_$$round.log 2>&1 || \
	      { tail -5 $(ORDER_WORK)/extract_$$round.log; exit 1; }; \
	    echo "round $$round" >> $(ORDER_WORK)/repair.txt; \
	    in=$$db.odb; \
	    for mode in $(ORDER_MODES); do \
	      $(ORDER_REPAIR_ENV) SIGNOFF_MODE=$$mode ORDER_IN=$$in ORDER_OUT=$(ORDER_WORK)/round$${round}_$$mode.odb \
	        ORDER_SPEF_DIR=$(ORDER_WORK)/extract_$$round/parasitics ORDER_REPORT=$(ORDER_WORK)/repair.txt \
	        $(ROUTER) $(FLOW_ROOT)/flow/order_repair.tcl > $(ORDER_WORK)/round$${round}_$$mode.log 2>&1 || exit 1; \
	      in=$(ORDER_WORK)/round$${round}_$$mode.odb; \
	    done; \
	    db=$${in%.odb}; \
	    if [ $$(sed -n "/^round $$round/,\$$p" $(ORDER_WORK)/repair.txt | grep -c 'nothing under the margins') \
	         -eq $(words $(ORDER_MODES)) ]; then \
	      break; \
	    fi; \
	  done && \
	  cp $$db.odb $(ORDER_WORK)/repaired.odb && touch $(ORDER_WORK)/repaired.$$key; \
	fi
	grep -v '^  ' $(ORDER_WORK)/repair.txt

# ----------------------------------------------------------------------------
# Final views of the changed layout
# ----------------------------------------------------------------------------
order-eco: order-repair
	key=$$(cat $(ORDER_WORK)/repaired.odb $(FLOW_SDC) | sha256sum | cut -c1-16); \
	if [ ! -f $(ORDER_RESULTS)/done.$$key ]; then \
	  rm -rf $(ORDER_RESULTS) $(ORDER_LOGS) && mkdir -p $(ORDER_RESULTS) $(ORDER_LOGS) && \
	  cp $(ORDER_WORK)/repaired.odb $(ORDER_RESULTS)/6_1_fill.odb && \
	  cp $(ORFS_RESULTS)/6_1_fill.sdc $(ORDER_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_MAKE) FLOW_VARIANT=$(ORDER_VARIANT) do-6_report do-gds && \
	  touch $(ORDER_RESULTS)/done.$$key; \
	fi
	ls $(ORDER_RESULTS)

# ----------------------------------------------------------------------------
# The base against release 1.1
# ----------------------------------------------------------------------------
# The rebuilt base must equal the layout of the release 1.1 run byte for byte.
# The GDS carries its write date and is left out.
BASE_HASHES = $(FLOW_ROOT)/eco/release_1.1.sha256
BASE_FILES  = 6_final.odb 6_final.def 6_final.v 6_final.spef

.PHONY: check-base base-hashes

check-base: orfs-eco
	cd $(ECO_RESULTS) && grep -v '^#' $(BASE_HASHES) | sha256sum --check --strict

base-hashes: orfs-eco
	{ echo '# Release 1.1 layout (run r10), from the release run of commit $(BASE_COMMIT).'; \
	  echo '# Written by make base-hashes on that layout; make check-base compares.'; \
	  cd $(ECO_RESULTS) && sha256sum $(BASE_FILES); } > $(BASE_HASHES)

# ----------------------------------------------------------------------------
# LEF and pin table against release 1.2
# ----------------------------------------------------------------------------
# The parent keeps its floorplan, so the abstract and the pin table of the
# final layout must equal those written from the release 1.2 layout, which
# equal those of release 1.1.
BASE_VIEWS_DIR = $(CHECKS_DIR)/views_release_1.2

.PHONY: check-views-frozen

check-views-frozen: views
	rm -rf $(BASE_VIEWS_DIR)
	mkdir -p $(BASE_VIEWS_DIR)
	python3 scripts/pin_table.py --def $(ORDER_RESULTS)/6_final.def --out $(BASE_VIEWS_DIR)/$(DESIGN_TOP)_pins.csv
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DB=$(ORDER_RESULTS)/6_final.odb FINAL_SPEF=$(ORDER_RESULTS)/6_final.spef \
	  FLOW_SDC=$(FLOW_SDC) DESIGN_TOP=$(DESIGN_TOP) VIEW=lef VIEW_FILE=$(BASE_VIEWS_DIR)/$(DESIGN_TOP).lef \
	  $(ROUTER) $(FLOW_ROOT)/flow/views.tcl > $(BASE_VIEWS_DIR)/lef.log 2>&1
	diff $(BASE_VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).lef
	diff $(BASE_VIEWS_DIR)/$(DESIGN_TOP)_pins.csv $(VIEWS_DIR)/$(DESIGN_TOP)_pins.csv
	@echo "check-views-frozen: LEF and pin table equal to release 1.2's"
