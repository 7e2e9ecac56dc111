# ============================================================================
# metal_equivalence.mk : eqcheck of the metal change against release 1.2
# ============================================================================

METAL_EQUIV_DIR      ?= $(or $(realpath $(FLOW_BUILD)),$(error metal_equivalence.mk: no $(FLOW_BUILD)))/equiv_metal
METAL_EQUIV_BAD_DIR  ?= $(METAL_EQUIV_DIR)_bad
METAL_EQUIV_WALL_S   ?= 300
METAL_NETLIST        ?= $(METAL_RESULTS)/6_final.v
ORDER_NETLIST        ?= $(ORDER_RESULTS)/6_final.v

# the spare flop that holds LOCK, named u_config.order_lock in the RTL
LOCK_FLOP      = spare_25_10
# The ID revision changes ID bit 8 on both lanes. Lane 1 reads bit 31 of
# ORDER_CTRL beside a locking write on lane 0 in the same cycle, whatever
# LOCK held before, so that register differs with LOCK at 0 as well.
METAL_FLOPS    = u_rob.xfer_word[104]$$_DFF_P_ u_rob.xfer_word[264]$$_DFF_P_ u_rob.xfer_word[287]$$_DFF_P_
METAL_POINTS   = $(foreach flop,$(METAL_FLOPS),'$(flop):data')

.PHONY: equiv-metal equiv-metal-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# eqcheck holds ports alone, so the LOCK flop is replaced by a tie cell on
# its QN net (LOCK held at 0) in a copy made by hold_registers.py. In release
# 1.2 the same spare flop drives nothing and is removed. held_cut drives
# the D pins of the three registers named above from new ports in both
# netlists, so that its pass proves every other point.
# metal_inputs DIR, NETLIST: the changed netlist given
define metal_inputs
rm -rf $(1)
mkdir -p $(1)/in
python3 $(TOOLS_DIR)/remove_ports.py $(ORDER_NETLIST) $(1)/in/release_ports.v scan_out
python3 $(TOOLS_DIR)/remove_ports.py $(2) $(1)/in/metal_ports.v scan_out
cd $(1)/in && \
  python3 $(TOOLS_DIR)/hold_registers.py metal_ports.v metal.v '$(LOCK_FLOP)=0' && \
  python3 $(TOOLS_DIR)/hold_registers.py release_ports.v release.v '$(LOCK_FLOP)=unused' && \
  python3 $(TOOLS_DIR)/hold_registers.py release.v release_cut.v $(foreach flop,$(METAL_FLOPS),'$(flop)=free') && \
  python3 $(TOOLS_DIR)/hold_registers.py metal.v metal_cut.v $(foreach flop,$(METAL_FLOPS),'$(flop)=free')
$(call metal_job,$(1),held,release.v,metal.v)
$(call metal_job,$(1),held_points,release.v,metal.v,search: points)
$(call metal_job,$(1),held_cut,release_cut.v,metal_cut.v)
python3 $(TOOLS_DIR)/remove_ports.py $(METAL_SYNTH)/synth.v $(1)/in/synth.v scan_out
perl -pe 's/^(\s*SDFHx1_ASAP7_75t_R )$(LOCK_FLOP) /$$1\\u_config.order_lock\$$_DFFE_PP_ /' \
  $(1)/in/metal_ports.v > $(1)/in/metal_named.v
grep -c 'u_config.order_lock' $(1)/in/metal_named.v
$(call metal_job,$(1),rtl,synth.v,metal_named.v)
endef

# metal_job DIR, NAME, GOLDEN, CANDIDATE, EXTRA_KEY
define metal_job
{ echo "input_paths: ['in/$(3)', 'in/$(4)']"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(ORDER_EQUIV_LIBS) | sed 's/, $$//')]"; \
  echo "registers: paired"; \
  echo "clock: ['pclk_g6', 'pclk_g5', 'scan_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(METAL_EQUIV_WALL_S)"; \
  echo "report_json: '$(2).json'"; \
  echo "trace_vcd: '$(2).vcd'"; \
  echo "log_file: '$(2).log'"; \
  $(if $(5),echo "$(5)";) } > $(1)/$(2).yaml
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# held: LOCK at 0, with the counterexamples of the first points found to
#   differ, which must be the three registers named.
# held_points: held as a sweep of every point, which must find exactly those
#   three different and none undecided. It ends with exit 2.
# held_cut: every point proved equal.
# rtl: the changed netlist against the synthesis of rtl/, with the spare flop
#   named as the LOCK register, so that LOCK, its set and reset, and the three
#   registers named above are proved too. Every point must be equal.
metal_proofs = failed=0; \
  $(call order_proof,held,--differ $(METAL_POINTS)) \
  $(call order_proof,held_points,--sweep --differ $(METAL_POINTS)) \
  $(call order_proof,held_cut,--equal) \
  $(call order_proof,rtl,--equal)

equiv-metal: metal-eco order-eco
	$(call metal_inputs,$(METAL_EQUIV_DIR),$(METAL_NETLIST))
	cd $(METAL_EQUIV_DIR) && $(metal_proofs) \
	if [ $$failed -ne 0 ]; then echo "equiv-metal: not as expected, see $(METAL_EQUIV_DIR)"; fi; \
	exit $$failed

# The proofs on copies of the changed netlist with two errors planted, one at
# a time. In the spare that gates the lane 1 bypass, A1 takes the LOCK net
# and B1 the lane 0 local bit, so the bypass follows LOCK alone: the proofs
# against release 1.2 must fail on the lane 1 registers. In the spare that
# makes LOCK's next state, A2 and B are swapped, so the set term acts as
# reset: only the proof against rtl/ sees it, and it must fail on LOCK.
METAL_PLANTS = lane1 lock

metal_plant_lane1 = s/(AO22x1_ASAP7_75t_R \\?spare_27_9\s+\(\.A1\()([^)]+)(\),\s*\.A2\()([^)]+)(\),\s*\.B1\()([^)]+)(\))/$$1$$6$$3$$4$$5$$2$$7/s
metal_plant_lock  = s/(AOI21x1_ASAP7_75t_R \\?spare_25_7\s+\(\.A1\([^)]+\),\s*\.A2\()([^)]+)(\),\s*\.B\()([^)]+)(\))/$$1$$4$$3$$2$$5/s
metal_plant_expect_lane1 = '^unexpected difference: u_rob' held_points.txt held_cut.txt
metal_plant_expect_lock  = 'u_config.order_lock' rtl.txt

equiv-metal-bad: metal-eco order-eco
	rm -rf $(METAL_EQUIV_BAD_DIR)
	mkdir -p $(METAL_EQUIV_BAD_DIR)
	for plant in $(METAL_PLANTS); do \
	  case $$plant in \
	    lane1) expression='$(metal_plant_lane1)' ;; \
	    lock)  expression='$(metal_plant_lock)' ;; \
	  esac; \
	  perl -0pe "$$expression" $(METAL_NETLIST) > $(METAL_EQUIV_BAD_DIR)/$$plant.v; \
	  if cmp -s $(METAL_NETLIST) $(METAL_EQUIV_BAD_DIR)/$$plant.v; then \
	    echo "equiv-metal-bad: plant $$plant did not apply"; exit 1; \
	  fi; \
	  { diff $(METAL_NETLIST) $(METAL_EQUIV_BAD_DIR)/$$plant.v || true; } | grep '^>'; \
	done
	$(call metal_inputs,$(METAL_EQUIV_BAD_DIR)/lane1,$(METAL_EQUIV_BAD_DIR)/lane1.v)
	cd $(METAL_EQUIV_BAD_DIR)/lane1 && $(metal_proofs) \
	if [ $$failed -eq 0 ]; then echo "equiv-metal-bad: plant lane1 passed"; exit 1; fi; \
	grep -q $(metal_plant_expect_lane1) || { echo "equiv-metal-bad: plant lane1 failed for another reason"; exit 1; }
	$(call metal_inputs,$(METAL_EQUIV_BAD_DIR)/lock,$(METAL_EQUIV_BAD_DIR)/lock.v)
	cd $(METAL_EQUIV_BAD_DIR)/lock && $(metal_proofs) \
	if [ $$failed -eq 0 ]; then echo "equiv-metal-bad: plant lock passed"; exit 1; fi; \
	grep -q $(metal_plant_expect_lock) || { echo "equiv-metal-bad: plant lock failed for another reason"; exit 1; }
	@echo "equiv-metal-bad: the proofs failed on both planted errors"
