# ============================================================================
# equivalence.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
EQUIV_DIR     = $(realpath $(FLOW_BUILD))/equiv
EQUIV_WALL_S ?= 900
EQUIV_LIBS    = $(foreach vt,RVT LVT, \
                  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

.PHONY: equiv-place

# The placed netlist and the target that makes it come from the makefile
# that includes this one.
ifndef PLACED_NETLIST
$(error equivalence.mk: PLACED_NETLIST is not set)
endif

# The scan path is held off (scan_en 0) and the scan outputs, which the RTL
# ties low, are taken off both designs.
equiv-place: $(PLACED_DONE)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cd $(FLOW_ROOT) && EDA_NO_STAMP=1 gatesyn ref --top $(DESIGN_TOP) -G WINDOW_DEPTH=$(WINDOW_DEPTH) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1
	python3 $(TOOLS_DIR)/remove_ports.py $(PLACED_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['pclk_g6', 'pclk_g5', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && { eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$$?; } ; \
	  tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
