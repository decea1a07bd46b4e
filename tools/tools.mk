# Command lines of the four tools. The Makefile reaches them only through
# these variables and macros.

# SYNTHESIS
# $(1): the stage folder. Liberty, cells and options are in tools/synth.tcl.
define synthesize
	gatesyn tools/synth.tcl top hpe cores $(NUM_CORES) sdc constraints/hpe_func.sdc \
	  out $(1) threads $(THREADS) files "$(RTL)" > $(1)/synth.log 2>&1
endef

# $(1): the stage folder, $(2): the RTL files, for a revision's patched copy.
define synthesize_files
	gatesyn tools/synth.tcl top hpe cores $(NUM_CORES) sdc constraints/hpe_func.sdc \
	  out $(1) threads $(THREADS) files "$(2)" > $(1)/synth.log 2>&1
endef

# LAYOUT
# $(1): the stage (flow/$(1).tcl), which reads and writes under BUILD_DIR.
define layout
	BUILD_DIR=$(BUILD) laypnr -threads $(THREADS) -exit -no_init -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null
endef

# $(1): a script that reads BUILD_DIR, $(2): its log.
define layout_script
	BUILD_DIR=$(BUILD) laypnr -threads $(THREADS) -exit -no_init -log $(2) $(1) > /dev/null
endef

# SIMULATION
# Layout netlists run without the cells' timing blocks.
GATE_OPTIONS = -nospecify

# $(1): file list, $(2): top, $(3): seed, $(4): plusargs, $(5): log.
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4) > $(5) 2>&1
endef

# EQUIVALENCE
# $(1): a work folder on a real path, $(2): the netlist, $(3): the hints of
# its synthesis, $(4): more options of the reference, $(5): its RTL files if
# not the design's own. The checker refuses paths through links and inputs in its
# working folder, so the inputs are copied one folder below it. Scan shift is
# held off and both clocks tick.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/net.v && cp -r $(3) $(1)/in/hints
	gatesyn ref --top hpe -G NUM_CORES=$(NUM_CORES) $(addprefix --lib ,$(EQ_LIBS)) $(4) \
	  -o $(1)/in/ref.v $(or $(5),$(RTL)) > $(1)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: hpe" "verilog_design2_top: hpe" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [clk, ring_clk]" "control_rule: off" "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" "budget_wall_s: 3600" "threads: $(THREADS)" "report_json: report.json" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1
endef
comma := ,
empty :=
space := $(empty) $(empty)
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach memory,fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram_256x128,$(LIB_DIR)/$(memory).lib)

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
