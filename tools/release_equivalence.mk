# ============================================================================
# release_equivalence.mk : eqcheck of rtl/ against the release 2.0 RTL
# ============================================================================

RELEASE_COMMIT         ?= a368061
RELEASE_EQUIV_DIR      ?= $(FLOW_BUILD)/equiv_release
RELEASE_EQUIV_BAD_DIR  ?= $(RELEASE_EQUIV_DIR)_bad
RELEASE_EQUIV_WALL_S   ?= 900
RELEASE_KEY            := $(call stage_key,$(FLOW_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/release_equivalence.mk, \
                            $(TOOL_VERSIONS) $(RELEASE_COMMIT) $(DESIGN_TOP) $(WINDOW_DEPTH))

# ID of release 2.1 at a METAL_REV value, and the golden that reads it
release_id          = 4F52_0$(1)02
release_golden      = $(RELEASE_EQUIV_DIR)/golden_$(1)
release_golden_done = $(call release_golden,$(1))/done.$(RELEASE_KEY)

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
# Release 2.0 with the ID of release 2.1
# ----------------------------------------------------------------------------
# The release RTL comes out of git with its own file list, and ID_VALUE is
# set to the ID that rtl/ reads at one METAL_REV value, the stem of the
# golden's folder (golden_3 reads 0x4F520302). The edit must change that one
# line and nothing else, or the golden is refused. The RTL is read with the
# window depth of rtl/ and synthesized by the flow's script.
release_files = $(addprefix $(1)/source/,$(shell git -C $(FLOW_ROOT) show $(RELEASE_COMMIT):design.json | \
                  python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))

release_id_edit = s/^(\s*localparam\s+logic\s+\[31:0\]\s+ID_VALUE\s*=\s*)[^;]*;/$${1}32\x27h$$ENV{RELEASE_ID};/

$(RELEASE_EQUIV_DIR)/golden_%/done.$(RELEASE_KEY):
	rm -rf $(@D)
	mkdir -p $(@D)/release
	git -C $(FLOW_ROOT) archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(@D)/release
	cp -r $(@D)/release $(@D)/source
	RELEASE_ID="$(call release_id,$*)" perl -pi -e '$(release_id_edit)' $(@D)/source/rtl/ord_pkg.sv
	{ diff -r $(@D)/release $(@D)/source || true; } | grep '^[<>]' > $(@D)/id_edit.txt || true
	cat $(@D)/id_edit.txt
	test "$$(grep -c '^<' $(@D)/id_edit.txt)" = 1 && \
	  test "$$(grep -c '^>' $(@D)/id_edit.txt)" = 1 && \
	  grep -q "^< *localparam logic \[31:0\] ID_VALUE = " $(@D)/id_edit.txt && \
	  grep -qx "> *localparam logic \[31:0\] ID_VALUE = 32'h$(call release_id,$*);" $(@D)/id_edit.txt || \
	  { echo "equiv-release: the ID edit of release $(RELEASE_COMMIT) did not change ID_VALUE alone"; exit 1; }
	$(call release_ref,$(@D)/ref.v,$(call release_files,$(@D)))
	$(call release_synth,$(@D)/synth,$(call release_files,$(@D)))
	touch $@

# ----------------------------------------------------------------------------
# rtl/ at other METAL_REV values
# ----------------------------------------------------------------------------
# At METAL_REV 0 every revision bit reads 0, so a wrong order of the bits or
# of one lane would pass. At 3 and 5 each bit takes its own pair of values
# (bit 0 11, bit 1 10, bit 2 01, bit 3 00), and a crossed bit or lane fails
# one of them. Bit 3 reads 0 at all three values, so a bit 3 tied low would
# still pass. The RTL is a copy of rtl/ that differs in the METAL_REV line
# alone. The netlist is that of rtl/ with the revision buffers moved to the
# ties that the value selects, as a metal step leaves it, so no synthesis
# is run for it.
release_revision_edit = s/^(\s*localparam\s+logic\s+\[3:0\]\s+METAL_REV\s*=\s*)[^;]*;/$${1}4\x27h$$ENV{METAL_REV};/

# release_revision_rtl DIR, METAL_REV
define release_revision_rtl
mkdir -p $(1)/rtl
cp $(RTL_FILES) $(1)/rtl/
METAL_REV=$(2) perl -pi -e '$(release_revision_edit)' $(1)/rtl/ord_pkg.sv
for file in $(RTL_FILES); do diff $$file $(1)/rtl/$$(basename $$file) || true; done | grep '^[<>]' \
  > $(1)/metal_rev_edit.txt || true
cat $(1)/metal_rev_edit.txt
test "$$(grep -vc "^[<>] *localparam logic \[3:0\] *METAL_REV *= *4'h[0-9A-Fa-f] *;" $(1)/metal_rev_edit.txt)" = 0 && \
  test "$$(grep -c "^ *localparam logic \[3:0\] *METAL_REV *= *4'h$(2) *;" $(1)/rtl/ord_pkg.sv)" = 1 || \
  { echo "equiv-release: the copy of rtl/ with METAL_REV $(2) differs in more than that line"; exit 1; }
endef

# release_revision_netlist DIR, METAL_REV, NETLIST
define release_revision_netlist
python3 $(TOOLS_DIR)/revision_ties.py $(3) $(1)/synth.v $(2)
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# release_rtl: the release netlist against the release RTL.
# changed_rtl: the netlist of rtl/ against rtl/.
# paired: the two netlists register by register. Both have the same clock
#   gates, which are compared as cells. The revision cells of rtl/ are read
#   by their Liberty functions, so the tie that each buffer takes is proved
#   against the bits of the ID.
# All three run at METAL_REV 0 in proof/ and again in metal_rev_3/proof/ and
# metal_rev_5/proof/. The jobs run in the real folder with their inputs one
# below.

# release_inputs DIR, METAL_REV, CHANGED_NETLIST: the two netlists and the
# paired job
define release_inputs
rm -rf $(1)
mkdir -p $(1)/in
python3 $(TOOLS_DIR)/remove_ports.py $(call release_golden,$(2))/synth/synth.v $(1)/in/release.v scan_out
python3 $(TOOLS_DIR)/remove_ports.py $(3) $(1)/in/changed.v scan_out
$(call release_job,$(1),paired,'in/release.v','in/changed.v',echo "registers: paired")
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

# release_proofs DIR, METAL_REV, CHANGED_NETLIST, CHANGED_STAGES, CHANGED_FILES:
# the three jobs against the golden of that METAL_REV
define release_proofs
$(call release_inputs,$(1),$(2),$(3))
cp $(call release_golden,$(2))/ref.v $(call release_golden,$(2))/ref.v.boxes $(1)/in/
$(call release_ref,$(1)/in/changed_ref.v,$(5))
cp -r $(call release_golden,$(2))/synth/stages $(1)/in/release_stages
cp -r $(4) $(1)/in/changed_stages
$(call release_job,$(1),release_rtl,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/release.v'$(comma) 'in/ref.v.boxes'],$(call release_reference,release))
$(call release_job,$(1),changed_rtl,['in/changed_ref.v'$(comma) 'in/changed_ref.v.boxes'],['in/changed.v'$(comma) 'in/changed_ref.v.boxes'],$(call release_reference,changed))
$(call release_proof,$(1),release_rtl)
$(call release_proof,$(1),changed_rtl)
$(call release_proof,$(1),paired)
endef

# release_revision DIR, METAL_REV: rtl/ at another METAL_REV, proved
define release_revision
rm -rf $(1)
$(call release_revision_rtl,$(1),$(2))
$(call release_revision_netlist,$(1),$(2),$(FLOW_BUILD)/synth/synth.v)
$(call release_proofs,$(1)/proof,$(2),$(1)/synth.v,$(FLOW_BUILD)/synth/stages,$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))))
endef

RELEASE_PROOF      = $(RELEASE_EQUIV_DIR)/proof
RELEASE_REVISION   = $(RELEASE_EQUIV_DIR)/metal_rev
RELEASE_PROOF_JOBS = release_rtl changed_rtl paired
RELEASE_POINTS     = $(addprefix $(RELEASE_PROOF)/,$(addsuffix .txt,$(RELEASE_PROOF_JOBS))) \
                     $(foreach value,3 5 8,$(addprefix $(RELEASE_REVISION)_$(value)/proof/,$(addsuffix .txt,$(RELEASE_PROOF_JOBS))))

# METAL_REV 3, 5 and 8 give each bit its own pattern of ones, so a bit wired
# to another ID bit, to another lane's bit or to a constant fails one proof.
equiv-release: $(call release_golden_done,0) $(call release_golden_done,3) $(call release_golden_done,5) \
               $(call release_golden_done,8) $(SYNTH_DONE)
	$(call release_proofs,$(RELEASE_PROOF),0,$(FLOW_BUILD)/synth/synth.v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES))
	$(call release_revision,$(RELEASE_REVISION)_3,3)
	$(call release_revision,$(RELEASE_REVISION)_5,5)
	$(call release_revision,$(RELEASE_REVISION)_8,8)
	failed=; \
	  for points in $(RELEASE_POINTS); do \
	    grep -q '^equiv_points: as expected' $$points || failed="$$failed $$points"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "equiv-release: not proved:" $$failed; exit 1; fi; \
	  echo "equiv-release: release 2.0 with IDs 0x$(call release_id,0), 0x$(call release_id,3)," \
	    "0x$(call release_id,5) and 0x$(call release_id,8) proved equal to rtl/ at METAL_REV 0, 3, 5 and 8"

# ----------------------------------------------------------------------------
# Planted errors
# ----------------------------------------------------------------------------
# Each plant must make the paired proof fail, and every difference found
# must lie at the place planted, as listed in its expect.txt.
# word: the D pins of request_word bits 17 and 18 of bank 3 are crossed in a
#   copy of the changed netlist.
# flop_gate: ENA of the third skid slot's gate of port 3 is tied low in a
#   copy of the changed netlist, so that the slot never loads.
# macro_gate: the macro gate enable in a copy of rtl/ord_rob_bank.sv loses
#   request_valid, and the copy is synthesized.
# revision_net: the buffer of METAL_REV bit 2 takes the other tie's net in a
#   copy of the changed netlist.
# revision_rtl: the cell of METAL_REV bit 1 takes the other tie in a copy of
#   rtl/ord_config.sv, and the copy is synthesized.
# revision_order: bits 1 and 2 of metal_rev trade places in the ID read value
#   of a copy of rtl/ord_config.sv, and the copy is synthesized. Both read 0
#   at METAL_REV 0, where all three jobs must pass. The copy's netlist with
#   the buffers moved for METAL_REV 3 and 5 must fail the paired job at ID
#   bits 9 and 10 of both lanes.
# METAL_REV bit b is read in xfer_word[104 + b] for lane 0 and [264 + b] for
# lane 1.
RELEASE_PLANT_GATE = g_port[3].u_port.u_last_gate.u_icg

release_plant_word         = my %d; for my $$b (17, 18) { /g_bank\[3\]\.u_bank\.request_word\[$$b\]\S*\s+\([^;]*?\.D\(([^)]*)\)/ and $$d{$$b} = $$1 } \
                             s/(g_bank\[3\]\.u_bank\.request_word\[(17|18)\]\S*\s+\([^;]*?\.D\()[^)]*(\))/$$1 . $$d{35 - $$2} . $$3/ge
release_plant_flop_gate    = s/(\Q$(RELEASE_PLANT_GATE)\E\s+\([^;]*?\.ENA\()[^)]*(\))/$${1}1\x27b0$$2/
release_plant_macro_gate   = s/^(\s*assign clock_enable\s*=\s*sweep) \| request_valid /$$1 /m
release_plant_revision_net = my $$cell = qr/g_revision\[2\]\.u_cell/; my ($$side) = /$$cell\.g_(low|high)\.u_bit\s/; \
                             my $$tie = $$side eq "low" ? "u_high" : "u_low"; my ($$net) = /$$cell\.$$tie\s+\(\s*\.[HL]\(([^)]*)\)/; \
                             $$net and s/($$cell\.g_$$side\.u_bit\s+\([^;]*?\.A\()[^)]*(\))/$$1$$net$$2/
release_plant_revision_rtl = s/(\.HIGH\s*\(METAL_REV\[b\])\)/$$1 ^ (b == 1))/
release_plant_revision_order = s/(\{ID_BLOCK_CODE, 4\x27d0, )metal_rev(, ID_BASE_REVISION\})/$${1}metal_rev[3], metal_rev[1], metal_rev[2], metal_rev[0]$$2/

# release_plant DIR, PLANT, FILE, PLANTED_FILE
define release_plant
mkdir -p $(dir $(4))
perl -0pe '$(release_plant_$(2))' $(3) > $(4)
if cmp -s $(3) $(4); then echo "equiv-release-bad: plant $(2) did not apply"; exit 1; fi
{ diff $(3) $(4) || true; } | grep '^>'
endef

# release_rtl_plant DIR, PLANT, FILE: a planted copy of rtl/, synthesized
define release_rtl_plant
mkdir -p $(1)/rtl
cp $(RTL_FILES) $(1)/rtl/
$(call release_plant,$(1),$(2),$(FLOW_ROOT)/rtl/$(3),$(1)/rtl/$(3))
$(call release_synth,$(1)/synth,$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))))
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

RELEASE_PLANT_ORDER = $(RELEASE_EQUIV_BAD_DIR)/revision_order

equiv-release-bad: $(call release_golden_done,0) $(call release_golden_done,3) $(call release_golden_done,5) $(SYNTH_DONE)
	rm -rf $(RELEASE_EQUIV_BAD_DIR)
	$(call release_plant,$(RELEASE_EQUIV_BAD_DIR)/word,word,$(FLOW_BUILD)/synth/synth.v,$(RELEASE_EQUIV_BAD_DIR)/word/synth/synth.v)
	printf '%s\n' 'g_bank[3].u_bank.request_word[17]' 'g_bank[3].u_bank.request_word[18]' > $(RELEASE_EQUIV_BAD_DIR)/word/expect.txt
	$(call release_plant,$(RELEASE_EQUIV_BAD_DIR)/flop_gate,flop_gate,$(FLOW_BUILD)/synth/synth.v,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/synth/synth.v)
	echo '$(RELEASE_PLANT_GATE):' > $(RELEASE_EQUIV_BAD_DIR)/flop_gate/expect.txt
	$(call release_rtl_plant,$(RELEASE_EQUIV_BAD_DIR)/macro_gate,macro_gate,ord_rob_bank.sv)
	printf '%s\n' 'u_bank.u_low.u_gate.u_icg:' 'u_bank.u_high.u_gate.u_icg:' > $(RELEASE_EQUIV_BAD_DIR)/macro_gate/expect.txt
	$(call release_plant,$(RELEASE_EQUIV_BAD_DIR)/revision_net,revision_net,$(FLOW_BUILD)/synth/synth.v,$(RELEASE_EQUIV_BAD_DIR)/revision_net/synth/synth.v)
	printf '%s\n' 'u_rob.xfer_word[106]' 'u_rob.xfer_word[266]' > $(RELEASE_EQUIV_BAD_DIR)/revision_net/expect.txt
	$(call release_rtl_plant,$(RELEASE_EQUIV_BAD_DIR)/revision_rtl,revision_rtl,ord_config.sv)
	printf '%s\n' 'u_rob.xfer_word[105]' 'u_rob.xfer_word[265]' > $(RELEASE_EQUIV_BAD_DIR)/revision_rtl/expect.txt
	$(call release_rtl_plant,$(RELEASE_PLANT_ORDER),revision_order,ord_config.sv)
	for value in 3 5; do \
	  mkdir -p $(RELEASE_PLANT_ORDER)/metal_rev_$$value && \
	  printf '%s\n' 'u_rob.xfer_word[105]' 'u_rob.xfer_word[106]' 'u_rob.xfer_word[265]' 'u_rob.xfer_word[266]' \
	    > $(RELEASE_PLANT_ORDER)/metal_rev_$$value/expect.txt || exit 1; \
	done
	$(call release_revision_netlist,$(RELEASE_PLANT_ORDER)/metal_rev_3,3,$(RELEASE_PLANT_ORDER)/synth/synth.v)
	$(call release_revision_netlist,$(RELEASE_PLANT_ORDER)/metal_rev_5,5,$(RELEASE_PLANT_ORDER)/synth/synth.v)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/word/proof,0,$(RELEASE_EQUIV_BAD_DIR)/word/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/word/proof,paired)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/proof,0,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/flop_gate/proof,paired)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/proof,0,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/macro_gate/proof,paired)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/revision_net/proof,0,$(RELEASE_EQUIV_BAD_DIR)/revision_net/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/revision_net/proof,paired)
	$(call release_inputs,$(RELEASE_EQUIV_BAD_DIR)/revision_rtl/proof,0,$(RELEASE_EQUIV_BAD_DIR)/revision_rtl/synth/synth.v)
	$(call release_proof,$(RELEASE_EQUIV_BAD_DIR)/revision_rtl/proof,paired)
	$(call release_proofs,$(RELEASE_PLANT_ORDER)/proof,0,$(RELEASE_PLANT_ORDER)/synth/synth.v,$(RELEASE_PLANT_ORDER)/synth/stages,$(addprefix $(RELEASE_PLANT_ORDER)/rtl/,$(notdir $(RTL_FILES))))
	$(call release_inputs,$(RELEASE_PLANT_ORDER)/metal_rev_3/proof,3,$(RELEASE_PLANT_ORDER)/metal_rev_3/synth.v)
	$(call release_proof,$(RELEASE_PLANT_ORDER)/metal_rev_3/proof,paired)
	$(call release_inputs,$(RELEASE_PLANT_ORDER)/metal_rev_5/proof,5,$(RELEASE_PLANT_ORDER)/metal_rev_5/synth.v)
	$(call release_proof,$(RELEASE_PLANT_ORDER)/metal_rev_5/proof,paired)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/word,word)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/flop_gate,flop_gate)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/macro_gate,macro_gate)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/revision_net,revision_net)
	$(call release_judge,$(RELEASE_EQUIV_BAD_DIR)/revision_rtl,revision_rtl)
	failed=; \
	  for job in release_rtl changed_rtl paired; do \
	    grep -q '^equiv_points: as expected' $(RELEASE_PLANT_ORDER)/proof/$$job.txt || failed="$$failed $$job"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "equiv-release-bad: plant revision_order failed at METAL_REV 0 in" $$failed; exit 1; fi; \
	  echo "equiv-release-bad: plant revision_order passed at METAL_REV 0"
	$(call release_judge,$(RELEASE_PLANT_ORDER)/metal_rev_3,revision_order at METAL_REV 3)
	$(call release_judge,$(RELEASE_PLANT_ORDER)/metal_rev_5,revision_order at METAL_REV 5)
	@echo "equiv-release-bad: the paired proof failed at each planted error"
