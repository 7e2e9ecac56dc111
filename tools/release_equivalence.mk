# ============================================================================
# release_equivalence.mk : eqcheck of rtl/ against the release 1.3 RTL
# ============================================================================

RELEASE_COMMIT         ?= 62f398d
RELEASE_EQUIV_DIR      ?= $(FLOW_BUILD)/equiv_release
RELEASE_EQUIV_BAD_DIR  ?= $(RELEASE_EQUIV_DIR)_bad
RELEASE_EQUIV_WALL_S   ?= 900
RELEASE_GOLDEN          = $(RELEASE_EQUIV_DIR)/golden
RELEASE_GOLDEN_DONE     = $(RELEASE_GOLDEN)/done.$(SYNTH_KEY)

# The third skid slot of each port is a register of its own in rtl/, the
# third element of slot_word in release 1.3.
RELEASE_RENAME          = 'u_port\.last_word\[([0-9]+)\]=u_port.slot_word[2][\1]'

.PHONY: equiv-release equiv-release-bad

# release_synth OUT, FILES: synthesis as in the flow, of other sources
define release_synth
mkdir -p $(1)
cd $(FLOW_ROOT) && \
  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(2)" \
  SYNTH_PARAMS="WINDOW_DEPTH=$(WINDOW_DEPTH)" SYNTH_SDC=$(FLOW_SDC) \
  SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1
endef

# release_ref OUT, FILES: reference of RTL sources, without the scan outputs
define release_ref
cd $(FLOW_ROOT) && EDA_NO_STAMP=1 gatesyn ref --top $(DESIGN_TOP) -G WINDOW_DEPTH=$(WINDOW_DEPTH) \
  $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(1).findings -o $(1) $(2) \
  > $(1).log 2>&1
endef

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
# The release RTL comes out of git with its own file list. It is read with
# the window depth of rtl/ and synthesized by the flow's script.
RELEASE_FILES = $(addprefix $(RELEASE_GOLDEN)/,$(shell git -C $(FLOW_ROOT) show $(RELEASE_COMMIT):design.json | \
                  python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))

$(RELEASE_GOLDEN_DONE): $(SYNTH_DONE)
	rm -rf $(RELEASE_GOLDEN)
	mkdir -p $(RELEASE_GOLDEN)
	git -C $(FLOW_ROOT) archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(RELEASE_GOLDEN)
	$(call release_ref,$(RELEASE_GOLDEN)/ref.v,$(RELEASE_FILES))
	$(call release_synth,$(RELEASE_GOLDEN)/synth,$(RELEASE_FILES))
	$(call release_ref,$(RELEASE_GOLDEN)/changed_ref.v,$(RTL_FILES))
	touch $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# release_rtl: the release netlist against the release RTL.
# changed_rtl: the netlist of rtl/ against rtl/.
# paired: the two netlists register by register, with each clock gate that
#   release 1.3 lacks modelled by its enable in the changed one.
# eqcheck finds no partner for a clock gate that release 1.3 lacks, and ends
# such a paired proof with no answer, so gate_enables.py moves the registers
# of those gates to the ungated clock with a hold mux on D. A gated SRAM
# macro takes the ungated clock with ce_in ANDed with the gate's enable, and
# ce_in of a shut gate comes out on gate_miss, which the release netlist ties
# low. The proof of gate_miss shows that the gate enables cover the macro
# enables. The jobs run in the real folder with their inputs one below.

# release_inputs DIR, CHANGED_NETLIST
define release_inputs
rm -rf $(1)
mkdir -p $(1)/in
cp $(RELEASE_GOLDEN)/ref.v $(RELEASE_GOLDEN)/ref.v.boxes $(1)/in/
cp $(RELEASE_GOLDEN)/changed_ref.v $(1)/in/changed_ref.v
cp $(RELEASE_GOLDEN)/changed_ref.v.boxes $(1)/in/changed_ref.v.boxes
cp -r $(RELEASE_GOLDEN)/synth/stages $(1)/in/release_stages
cp -r $(dir $(2))stages $(1)/in/changed_stages
python3 $(TOOLS_DIR)/remove_ports.py $(RELEASE_GOLDEN)/synth/synth.v $(1)/in/release.v scan_out
python3 $(TOOLS_DIR)/remove_ports.py $(2) $(1)/in/changed.v scan_out
python3 $(TOOLS_DIR)/gate_enables.py $(1)/in/changed.v $(1)/in/changed_gates.v --keep $(1)/in/release.v \
  --golden $(1)/in/release.v $(1)/in/release_gates.v --rename $(RELEASE_RENAME) > $(1)/gates.txt
grep ' gates, ' $(1)/gates.txt
$(call release_job,$(1),release_rtl,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/release.v'$(comma) 'in/ref.v.boxes'],$(call release_reference,release))
$(call release_job,$(1),changed_rtl,['in/changed_ref.v'$(comma) 'in/changed_ref.v.boxes'],['in/changed.v'$(comma) 'in/changed_ref.v.boxes'],$(call release_reference,changed))
$(call release_job,$(1),paired,'in/release_gates.v','in/changed_gates.v',echo "registers: paired")
endef

comma := ,

# the keys of a proof against a reference, with the stages of its netlist
release_reference = echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['in/$(1)_stages']"

# release_job DIR, NAME, GOLDEN, CANDIDATE, KEYS
define release_job
{ echo "input_paths:"; \
  echo "  - $(3)"; \
  echo "  - $(4)"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
  $(5); \
  echo "clock: ['pclk_g6', 'pclk_g5', 'scan_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(RELEASE_EQUIV_WALL_S)"; \
  echo "report_json: '$(2).json'"; \
  echo "trace_vcd: '$(2).vcd'"; \
  echo "log_file: '$(2).log'"; } > $(1)/$(2).yaml
endef

# release_proof DIR, NAME: runs a job and writes its points, judged equal
define release_proof
cd "$$(realpath $(1))" && { eqcheck --config $(2).yaml > $(2).run.log 2>&1 && status=0 || status=$$?; } ; \
  echo "== $(2)"; \
  python3 $(TOOLS_DIR)/equiv_points.py $(2).json $$status --qn --equal > $(2).txt || true; \
  cat $(2).txt
endef

equiv-release: $(RELEASE_GOLDEN_DONE)
	$(call release_inputs,$(RELEASE_EQUIV_DIR)/proof,$(FLOW_BUILD)/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_DIR)/proof,release_rtl)
	$(call release_proof,$(RELEASE_EQUIV_DIR)/proof,changed_rtl)
	$(call release_proof,$(RELEASE_EQUIV_DIR)/proof,paired)
	cd $(RELEASE_EQUIV_DIR)/proof && \
	  failed=$$(grep -L '^equiv_points: as expected' release_rtl.txt changed_rtl.txt paired.txt || true); \
	  if [ -n "$$failed" ]; then echo "equiv-release: not proved:" $$failed; exit 1; fi; \
	  echo "equiv-release: release 1.3 and rtl/ proved equal"

# ----------------------------------------------------------------------------
# Planted errors
# ----------------------------------------------------------------------------
# Each plant must make the paired proof fail, and every difference found
# must lie at the place planted, as listed in its expect.txt.
# word: the D pins of request_word bits 17 and 18 of bank 3 are crossed in a
#   copy of the changed netlist.
# flop_gate: ENA of the first modelled gate that clocks flip-flops is tied
#   low in a copy of the changed netlist, so that its registers never load.
#   The gate is looked up because the gated registers change with the RTL.
# macro_gate: the macro gate enable in a copy of rtl/ord_rob_bank.sv loses
#   request_valid, and the copy is synthesized. A write that waits for a read
#   then reaches a shut macro.
release_plant_word       = my %d; for my $$b (17, 18) { /g_bank\[3\]\.u_bank\.request_word\[$$b\]\S*\s+\([^;]*?\.D\(([^)]*)\)/ and $$d{$$b} = $$1 } \
                           s/(g_bank\[3\]\.u_bank\.request_word\[(17|18)\]\S*\s+\([^;]*?\.D\()[^)]*(\))/$$1 . $$d{35 - $$2} . $$3/ge
release_plant_flop_gate  = s/(\Q$$ENV{PLANT_GATE}\E\s+\([^;]*?\.ENA\()[^)]*(\))/$${1}1\x27b0$$2/
release_plant_macro_gate = s/^(\s*assign clock_enable\s*=\s*sweep) \| request_valid /$$1 /m

# release_plant DIR, PLANT, FILE, PLANTED_FILE, ENVIRONMENT
define release_plant
mkdir -p $(dir $(4))
$(5) perl -0pe '$(release_plant_$(2))' $(3) > $(4)
if cmp -s $(3) $(4); then echo "equiv-release-bad: plant $(2) did not apply"; exit 1; fi
{ diff $(3) $(4) || true; } | grep '^>'
endef

# release_judge DIR, PLANT
define release_judge
cd $(1) && \
  differences=$$(grep '^unexpected difference: ' proof/paired.txt | sed 's/^unexpected difference: //' || true); \
  strays=$$(echo "$$differences" | grep -Fv -f expect.txt || true); \
  if grep -q '^equiv_points: as expected' proof/paired.txt; then \
    echo "equiv-release-bad: plant $(2) passed the proof"; exit 1; \
  elif [ -z "$$differences" ] || [ -n "$$strays" ]; then \
    echo "equiv-release-bad: plant $(2) failed for another reason"; exit 1; \
  fi; \
  echo "equiv-release-bad: plant $(2) failed at" $$differences
endef

RELEASE_BAD_RTL = $(RELEASE_EQUIV_BAD_DIR)/macro_gate/rtl

equiv-release-bad: $(RELEASE_GOLDEN_DONE)
	rm -rf $(RELEASE_EQUIV_BAD_DIR)
	$(call release_plant,$(RELEASE_EQUIV_BAD_DIR)/word,word,$(FLOW_BUILD)/synth/synth.v,$(RELEASE_EQUIV_BAD_DIR)/word/synth/synth.v)
	printf '%s\n' 'g_bank[3].u_bank.request_word[17]' 'g_bank[3].u_bank.request_word[18]' > $(RELEASE_EQUIV_BAD_DIR)/word/expect.txt
	mkdir -p $(RELEASE_EQUIV_BAD_DIR)/flop_gate
	python3 $(TOOLS_DIR)/gate_enables.py $(FLOW_BUILD)/synth/synth.v /dev/null --keep $(RELEASE_GOLDEN)/synth/synth.v \
	  | sed -n 's/^gate_enables: \(\S*\) modelled as an enable, [1-9][0-9]* flip-flops.*/\1/p' | head -1 \
	  > $(RELEASE_EQUIV_BAD_DIR)/flop_gate/gate.txt
	test -s $(RELEASE_EQUIV_BAD_DIR)/flop_gate/gate.txt || { echo "equiv-release-bad: no gate clocks flip-flops"; exit 1; }
	gate=$$(cat $(RELEASE_EQUIV_BAD_DIR)/flop_gate/gate.txt); unit=$${gate%.*}; echo "$${unit%.*}." \
	  > $(RELEASE_EQUIV_BAD_DIR)/flop_gate/expect.txt
	$(call release_plant,$(RELEASE_EQUIV_BAD_DIR)/flop_gate,flop_gate,$(FLOW_BUILD)/synth/synth.v,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/synth/synth.v,PLANT_GATE=$$(cat $(RELEASE_EQUIV_BAD_DIR)/flop_gate/gate.txt))
	cp -r $(FLOW_BUILD)/synth/stages $(RELEASE_EQUIV_BAD_DIR)/word/synth/stages
	cp -r $(FLOW_BUILD)/synth/stages $(RELEASE_EQUIV_BAD_DIR)/flop_gate/synth/stages
	mkdir -p $(RELEASE_BAD_RTL)
	cp $(RTL_FILES) $(RELEASE_BAD_RTL)/
	$(call release_plant,$(RELEASE_EQUIV_BAD_DIR)/macro_gate,macro_gate,$(FLOW_ROOT)/rtl/ord_rob_bank.sv,$(RELEASE_BAD_RTL)/ord_rob_bank.sv)
	echo 'gate_miss[' > $(RELEASE_EQUIV_BAD_DIR)/macro_gate/expect.txt
	$(call release_synth,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/synth,$(addprefix $(RELEASE_BAD_RTL)/,$(notdir $(RTL_FILES))))
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/word/proof,$(RELEASE_EQUIV_BAD_DIR)/word/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/word/proof,paired)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/proof,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/proof,paired)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/proof,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/proof,paired)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/word,word)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/flop_gate,flop_gate)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/macro_gate,macro_gate)
	@echo "equiv-release-bad: the paired proof failed at each planted error"
