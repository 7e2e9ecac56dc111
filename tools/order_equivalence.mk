# ============================================================================
# order_equivalence.mk : eqcheck of the ORDER_CTRL layout against release 1.1
# ============================================================================

ORDER_EQUIV_DIR      ?= $(or $(realpath $(FLOW_BUILD)),$(error order_equivalence.mk: no $(FLOW_BUILD)))/equiv_order
ORDER_EQUIV_BAD_DIR  ?= $(ORDER_EQUIV_DIR)_bad
ORDER_EQUIV_WALL_S   ?= 300
ORDER_EQUIV_NEEDS    ?= order-eco
CHANGED_NETLIST      ?= $(ORDER_RESULTS)/6_final.v
RELEASE_NETLIST      ?= $(ECO_RESULTS)/6_final.v

# Timing repair on the routed layouts also uses SLVT.
ORDER_EQUIV_LIBS = $(EQUIV_LIBS) \
                   $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib)

# registers
ORDER_CTRL_FLOPS = u_config.order_ctrl[0]$$_DFFE_PP_ u_config.order_ctrl[1]$$_DFFE_PP_
BYPASS_FLOPS     = u_rob.xfer_attr[89]$$_DFF_P_ u_rob.xfer_attr[90]$$_DFF_P_ \
                   u_rob.xfer_word[256]$$_DFF_P_ u_rob.xfer_word[257]$$_DFF_P_
BYPASS_OFF_FLOP  = u_rob.data_word[69]$$_DFF_P_
BYPASS_POINTS    = $(foreach flop,$(BYPASS_FLOPS),'$(flop):data')

.PHONY: equiv-order equiv-order-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# eqcheck holds ports alone and refuses a register in its constants, so the
# ORDER_CTRL flip-flops of the changed netlist are replaced by tie-high cells
# on their QN nets (Q held at 0) in a copy made by hold_registers.py.
# held_cut drives the D pins of the four bypass registers from new ports in
# both netlists, so that its pass certifies every other point.
# bypass_off holds bit 3 of lane 0's register number at 0 in both netlists.
# Lane 0 then addresses registers 0 to 7 alone, so the constraint takes away
# the write to register 10 and no write that release 1.1 acts on. The byte
# enable (data_word[32]) would also do, but would hide the lane 1 reads of
# WINDOW_LIM and STATUS that see a lane 0 write of the same cycle.
# order_inputs DIR, NETLIST: the changed netlist given
define order_inputs
rm -rf $(1)
mkdir -p $(1)/in
python3 $(TOOLS_DIR)/remove_ports.py $(RELEASE_NETLIST) $(1)/in/release.v scan_out
python3 $(TOOLS_DIR)/remove_ports.py $(2) $(1)/in/order_ports.v scan_out
cd $(1)/in && \
  python3 $(TOOLS_DIR)/hold_registers.py order_ports.v order.v $(foreach flop,$(ORDER_CTRL_FLOPS),'$(flop)=0') && \
  python3 $(TOOLS_DIR)/hold_registers.py release.v release_cut.v $(foreach flop,$(BYPASS_FLOPS),'$(flop)=free') && \
  python3 $(TOOLS_DIR)/hold_registers.py order.v order_cut.v $(foreach flop,$(BYPASS_FLOPS),'$(flop)=free') && \
  python3 $(TOOLS_DIR)/hold_registers.py release.v release_bypass_off.v '$(BYPASS_OFF_FLOP)=0' && \
  python3 $(TOOLS_DIR)/hold_registers.py order.v order_bypass_off.v '$(BYPASS_OFF_FLOP)=0'
$(call order_job,$(1),held,release.v,order.v)
$(call order_job,$(1),held_points,release.v,order.v,search: points)
$(call order_job,$(1),held_cut,release_cut.v,order_cut.v)
$(call order_job,$(1),bypass_off,release_bypass_off.v,order_bypass_off.v)
endef

# order_job DIR, NAME, GOLDEN, CANDIDATE, EXTRA_KEY
define order_job
{ echo "input_paths: ['in/$(3)', 'in/$(4)']"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(ORDER_EQUIV_LIBS) | sed 's/, $$//')]"; \
  echo "registers: paired"; \
  echo "clock: ['pclk_g6', 'pclk_g5', 'scan_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(ORDER_EQUIV_WALL_S)"; \
  echo "report_json: '$(2).json'"; \
  echo "trace_vcd: '$(2).vcd'"; \
  echo "log_file: '$(2).log'"; \
  $(if $(5),echo "$(5)";) } > $(1)/$(2).yaml
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# held: the ORDER_CTRL flops at 0, with the counterexamples of the first
#   points found to differ, which must be bypass registers.
# held_points: held as a sweep of every point, which must find exactly the
#   four bypass registers different and none undecided. It ends with exit 2.
# held_cut, bypass_off: every point proved equal.
# order_proof NAME, EXPECTATION, run in the job's folder, sets failed on a miss
define order_proof
status=0; eqcheck --config $(1).yaml > $(1).run.log 2>&1 || status=$$?; \
echo "== $(1)"; \
python3 $(TOOLS_DIR)/equiv_points.py $(1).json $$status --qn $(2) > $(1).txt || failed=1; \
cat $(1).txt;
endef

order_proofs = failed=0; \
  $(call order_proof,held,--differ $(BYPASS_POINTS)) \
  $(call order_proof,held_points,--sweep --differ $(BYPASS_POINTS)) \
  $(call order_proof,held_cut,--equal) \
  $(call order_proof,bypass_off,--equal)

equiv-order: $(ORDER_EQUIV_NEEDS)
	$(call order_inputs,$(ORDER_EQUIV_DIR),$(CHANGED_NETLIST))
	cd $(ORDER_EQUIV_DIR) && $(order_proofs) \
	if [ $$failed -ne 0 ]; then echo "equiv-order: not as expected, see $(ORDER_EQUIV_DIR)"; fi; \
	exit $$failed

# The proofs on a copy of the changed netlist with A1 and B1 of one AO32 in
# the window swapped, far from the change. They must fail on that gate.
equiv-order-bad: $(ORDER_EQUIV_NEEDS)
	rm -rf $(ORDER_EQUIV_BAD_DIR)
	mkdir -p $(ORDER_EQUIV_BAD_DIR)
	perl -0pe 's/(AO32x1_ASAP7_75t_R \\u_window\.\S+\s+\(\.A1\()([^)]+)(\),.*?\.B1\()([^)]+)(\))/$$1$$4$$3$$2$$5/s' \
	  $(CHANGED_NETLIST) > $(ORDER_EQUIV_BAD_DIR)/order_bad.v
	{ diff $(CHANGED_NETLIST) $(ORDER_EQUIV_BAD_DIR)/order_bad.v || true; } > $(ORDER_EQUIV_BAD_DIR)/swapped.diff
	grep '^>' $(ORDER_EQUIV_BAD_DIR)/swapped.diff
	$(call order_inputs,$(ORDER_EQUIV_BAD_DIR)/run,$(ORDER_EQUIV_BAD_DIR)/order_bad.v)
	cd $(ORDER_EQUIV_BAD_DIR)/run && $(order_proofs) \
	if [ $$failed -eq 0 ]; then echo "equiv-order-bad: the broken netlist passed"; exit 1; fi; \
	grep -q '^unexpected difference: u_window' held_points.txt held_cut.txt || \
	  { echo "equiv-order-bad: failed for another reason"; exit 1; }; \
	echo "equiv-order-bad: the proofs failed on the swapped gate"
