# ============================================================================
# flow.mk: tool settings and rules of synthesis and equivalence
# ============================================================================
# Included by the top Makefile, which defines FLOW_DIR, RESULTS, NUM_CORES,
# RTL_FILES, SDC_FLOW and the content stamps (stamps).

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_TOOL     := laypnr
OPENROAD_VIEW       := $(shell command -v openroad)

# The routed hold repair extracts with OpenRCX in openroad, the extractor of
# sign-off: laypnr's own extraction gave some 13% more net capacitance and
# read fast-corner hold up to 4 ps above sign-off at the memory inputs.
export RCX_EXE      := $(OPENROAD_VIEW)
SYNTH_TOOL          := gatesyn
EQUIV_TOOL          := eqcheck

# Hold repair pads only the ends that miss its margin. By default laypnr also
# pads ends that meet it narrowly, which cost some 2,200 buffers a repair.
export HOLD_REPAIR_ARGS := -hold_missed_only

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ASAP7        := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB    := $(ASAP7)/lib/NLDM
SYNTH_DIR    := $(FLOW_DIR)/synth

export SYNTH_NETLIST    := $(SYNTH_DIR)/gsu.v
export SYNTH_REPORTS    := $(SYNTH_DIR)/reports
export SYNTH_STAGES     := $(SYNTH_DIR)/stages
export SYNTH_SDC        := $(SDC_FLOW)
export SYNTH_EFFORT     ?= medium
export SYNTH_LEAK_PRICE ?= 0.04
export SYNTH_RC_TCL     := $(ASAP7)/setRC.tcl
export SYNTH_LEFS       := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                           $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(ASAP7)/lef/fakeram7_64x256.lef \
                           $(ASAP7)/lef/fakeregfile_32x46.lef
export SYNTH_LIBS       := $(foreach vt,LVT RVT SLVT,\
                             $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                             $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                             $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_32x46.lib
export SYNTH_DONT_USE   := $(DONT_USE_CELLS)
export RTL_FILES
export NUM_CORES

$(SYNTH_NETLIST): $(call stamps,$(RTL_FILES) tools/synth.tcl $(SDC_ALL))
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below.

EQUIV_DIR     := $(realpath $(dir $(FLOW_DIR)))/$(notdir $(FLOW_DIR))/equiv
EQUIV_NETLIST ?= $(RESULTS)/3_3_place_gp.v
EQUIV_WALL_S  ?= 3000

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top gsu --remove-port scan_out \
	    $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	    --ignore-assertions --threads $(NUM_CORES) \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 flow/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v \
	    --ports scan_out --cells 'TAPCELL*' 'FILLER*' 'DECAP*' 
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'gsu'" \
	  "verilog_design2_top: 'gsu'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'clk_axil']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml

comma := ,
