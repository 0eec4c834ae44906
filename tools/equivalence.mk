# Equivalence of the flow's last netlist against the RTL

EQUIVALENCE_TOOL = eqcheck
REFERENCE_TOOL = gatesyn
EQUIVALENCE_THREADS = 8
EQUIVALENCE_WALL_S = 3600

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the resolved build folder, with its inputs one folder below.
EQUIVALENCE_DIR ?= $(realpath $(BUILD))/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQUIVALENCE_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIVALENCE_SYNTH_HASHES ?= $(FLOW_HASHES)/synth
EQUIVALENCE_RTL_PATTERN ?= ' rtl/'

# Slow-corner RVT, LVT and SLVT cells and the SRAM macros, for the functions of the cells
EQUIVALENCE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,R L SL,$(addprefix $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_,AO_$(vt)VT_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib)) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(EQUIVALENCE_LIB_DIR)/$(macro).lib)

.PHONY: equivalence

# Write the reference without the scan outputs, which the RTL ties to 0, and a copy of
# the netlist without them, then prove the two equal with scan_en held at 0. Where the
# reference holds x (reads past the end of an array), either value of the netlist passes.
# Both resets are held for four cycles, which covers the core reset's synchronizer.
equivalence:
	@test -f $(EQUIVALENCE_NETLIST) || { echo "$@: $(EQUIVALENCE_NETLIST) is missing (the flow's last netlist)"; echo "FAIL equivalence: no input"; exit 1; }
	@sha256sum $(RTL_FILES) | cut -d' ' -f1 | sort > $(dir $(EQUIVALENCE_DIR))equivalence_rtl.now
	@grep $(EQUIVALENCE_RTL_PATTERN) $(EQUIVALENCE_SYNTH_HASHES) | cut -d' ' -f1 | sort | cmp -s - $(dir $(EQUIVALENCE_DIR))equivalence_rtl.now || \
	  { echo "$@: the netlist was synthesized from other RTL than $(firstword $(RTL_FILES)) and the rest; rebuild the flow"; \
	    echo "FAIL equivalence: netlist older than the RTL"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_INPUTS)
	$(REFERENCE_TOOL) ref --top ciip_top $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_INPUTS)/reference_findings.txt -o $(EQUIVALENCE_INPUTS)/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	perl -0777 -pe 's{(module ciip_top\s*\()(.*?)(\);)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}se; \
	  s/^(\s*)output\s+\[47:0\]\s+scan_out;/$$1wire [47:0] scan_out;/m' \
	  $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_INPUTS)/netlist.v
	@grep -q 'wire \[47:0\] scan_out;' $(EQUIVALENCE_INPUTS)/netlist.v || { echo "$@: scan_out was not taken off the netlist"; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'ciip_top'"; \
	  echo "verilog_design2_top: 'ciip_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_INPUTS)/reference_findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  if [ -d $(EQUIVALENCE_STAGES) ]; then cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_INPUTS)/stages; echo "hints: ['inputs/stages']"; fi; \
	} > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; \
	  if [ $$status -eq 0 ]; then echo "PASS equivalence: $(notdir $(EQUIVALENCE_NETLIST)) equals the RTL"; \
	  else echo "FAIL equivalence: exit $$status (1 not equal, 2 no answer, 3 to 5 refused or not run)"; exit 1; fi

comma := ,
space := $(subst ,, )
