# ============================================================================
# revision_equivalence.mk : eqcheck of a METAL_REV step against the RTL
# ============================================================================

# The netlist of the stepped layout is proved equal to the copy of rtl/ with
# the new METAL_REV (revision-rtl in flow/revision.mk), and to the synthesis
# of that copy register by register, with scan_en held at 0 and the scan
# outputs taken off both designs, as equiv-place does. The jobs run in the
# real build folder with their inputs one below.
REVISION_EQUIV_DIR     = $(realpath $(BUILD_DIR))/revision/equiv
REVISION_EQUIV_BAD_DIR = $(REVISION_EQUIV_DIR)_bad
REVISION_EQUIV_WALL_S ?= 900

# Timing repair after routing takes SLVT cells, which the placed netlist
# lacks. The macros come last, as in synthesis.
REVISION_EQUIV_LIBS    = $(foreach vt,RVT LVT SLVT, \
                           $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                           asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                           asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
                         $(filter %fakeram_256x128.lib %fakeram7_256x32.lib,$(EQUIV_LIBS))

.PHONY: equiv-revision equiv-revision-bad

# The stages of the flow's synthesis pair ID bits 8 to 11 with the old
# METAL_REV, and a proof guided by them leaves the stepped bit's read data
# registers undecided. The copy of rtl/ is synthesized for stages of its own.
REVISION_SYNTH      = $(REVISION_DIR)/synth
REVISION_SYNTH_DONE = $(REVISION_SYNTH)/done.$(call stage_key,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(REVISION_TO))

$(REVISION_SYNTH_DONE): $(REVISION_RTL_DONE)
	rm -rf $(REVISION_SYNTH)
	$(call release_synth,$(REVISION_SYNTH),$(REVISION_RTL_FILES))
	touch $@

# revision_keys DIR, NAME, GOLDEN, CANDIDATE, KEYS: the job file of a proof
define revision_keys
{ echo "input_paths:"; \
  echo "  - $(3)"; \
  echo "  - $(4)"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$$(printf "'%s', " $(REVISION_EQUIV_LIBS) | sed 's/, $$//')]"; \
  $(5); \
  echo "clock: ['pclk_g6', 'pclk_g5', 'scan_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(REVISION_EQUIV_WALL_S)"; \
  echo "report_json: '$(2).json'"; \
  echo "log_file: '$(2).log'"; } > $(1)/$(2).yaml
endef

# revision_proof DIR, NAME: runs a job and writes its points, judged equal
define revision_proof
cd $(1) && { eqcheck --config $(2).yaml > $(2).run.log 2>&1 && status=0 || status=$$?; } ; \
  echo "== $(2)"; \
  python3 $(TOOLS_DIR)/equiv_points.py $(2).json $$status --qn --equal > $(2).txt || true; \
  cat $(2).txt
endef

comma := ,
revision_reference = echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['in/stages']"

# revision_inputs DIR, NETLIST: the netlist against the reference of the
# copy (rtl) and against its synthesis register by register (paired)
define revision_inputs
rm -rf $(1)
mkdir -p $(1)/in
cp -r $(REVISION_SYNTH)/stages $(1)/in/stages
cd $(FLOW_ROOT) && EDA_NO_STAMP=1 gatesyn ref --top $(DESIGN_TOP) -G WINDOW_DEPTH=$(WINDOW_DEPTH) \
  $(addprefix --lib ,$(REVISION_EQUIV_LIBS)) --remove-port scan_out \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(REVISION_RTL_FILES) > $(1)/ref.log 2>&1
python3 $(TOOLS_DIR)/remove_ports.py $(REVISION_SYNTH)/synth.v $(1)/in/synth.v scan_out
python3 $(TOOLS_DIR)/remove_ports.py $(2) $(1)/in/net.v scan_out
$(call revision_keys,$(1),rtl,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],$(revision_reference))
$(call revision_keys,$(1),paired,'in/synth.v','in/net.v',echo "registers: paired")
endef

equiv-revision: revision-views $(REVISION_SYNTH_DONE)
	$(call revision_inputs,$(REVISION_EQUIV_DIR),$(REVISION_LAYOUT).v)
	$(call revision_proof,$(REVISION_EQUIV_DIR),rtl)
	$(call revision_proof,$(REVISION_EQUIV_DIR),paired)
	cd $(REVISION_EQUIV_DIR) && \
	  failed=$$(grep -L '^equiv_points: as expected' rtl.txt paired.txt || true); \
	  if [ -n "$$failed" ]; then echo "equiv-revision: not proved:" $$failed; exit 1; fi
	@echo 'equiv-revision: the stepped netlist is proved equal to rtl/ with METAL_REV $(REVISION_TO) and to its synthesis'

# ----------------------------------------------------------------------------
# Planted errors
# ----------------------------------------------------------------------------
# Each must fail the paired proof, and only at the read data registers of
# the bit that it gets wrong. ID bit 8+b of lanes 0 and 1 is held in
# u_rob.xfer_word[104+b] and [264+b]. Against the reference, eqcheck ends
# such an error with no answer (exit 2) after its budget, so the plants are
# judged on the paired job alone.
# unstepped: the netlist of the routed layout before the step.
# bit1: a copy of the stepped netlist with bit 1's buffer also moved to its
#   high tie.
revision_plant_bit1 = my ($$high) = /\\u_config\.g_revision\[1\]\.u_cell\.u_high\s+\(\.H\(([^)]*)\)/; \
                      s/(\\u_config\.g_revision\[1\]\.u_cell\.g_\w+\.u_bit\s+\(\.A\()[^)]*(\))/$$1$$high$$2/

# revision_judge DIR, PLANT, POINTS
define revision_judge
cd $(1) && \
  differences=$$(grep '^unexpected difference: ' paired.txt | sed 's/^unexpected difference: //' || true); \
  printf '%s\n' $(3) > expect.txt; \
  strays=$$(echo "$$differences" | grep -Fv -f expect.txt || true); \
  if grep -q '^equiv_points: as expected' paired.txt; then \
    echo "equiv-revision-bad: plant $(2) passed the proof"; exit 1; \
  elif [ -z "$$differences" ] || [ -n "$$strays" ]; then \
    echo "equiv-revision-bad: plant $(2) failed for another reason"; exit 1; \
  fi; \
  echo "equiv-revision-bad: plant $(2) failed at" $$differences
endef

equiv-revision-bad: revision-views $(REVISION_SYNTH_DONE)
	rm -rf $(REVISION_EQUIV_BAD_DIR)
	mkdir -p $(REVISION_EQUIV_BAD_DIR)/bit1
	perl -0pe '$(revision_plant_bit1)' $(REVISION_LAYOUT).v > $(REVISION_EQUIV_BAD_DIR)/bit1/6_final.v
	{ diff $(REVISION_LAYOUT).v $(REVISION_EQUIV_BAD_DIR)/bit1/6_final.v || true; } | grep '^[<>]' \
	  > $(REVISION_EQUIV_BAD_DIR)/bit1/plant.diff || true
	test "$$(wc -l < $(REVISION_EQUIV_BAD_DIR)/bit1/plant.diff)" = 2 || \
	  { echo 'equiv-revision-bad: plant bit1 did not apply'; exit 1; }
	cat $(REVISION_EQUIV_BAD_DIR)/bit1/plant.diff
	$(call revision_inputs,$(REVISION_EQUIV_BAD_DIR)/unstepped/proof,$(REVISION_COPY)/6_final.v)
	$(call revision_proof,$(REVISION_EQUIV_BAD_DIR)/unstepped/proof,paired)
	$(call revision_inputs,$(REVISION_EQUIV_BAD_DIR)/bit1/proof,$(REVISION_EQUIV_BAD_DIR)/bit1/6_final.v)
	$(call revision_proof,$(REVISION_EQUIV_BAD_DIR)/bit1/proof,paired)
	$(call revision_judge,$(REVISION_EQUIV_BAD_DIR)/unstepped/proof,unstepped,'u_rob.xfer_word[104]' 'u_rob.xfer_word[264]')
	$(call revision_judge,$(REVISION_EQUIV_BAD_DIR)/bit1/proof,bit1,'u_rob.xfer_word[105]' 'u_rob.xfer_word[265]')
	@echo 'equiv-revision-bad: the paired proof failed at each planted error'
