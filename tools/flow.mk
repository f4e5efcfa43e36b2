# ============================================================================
# flow.mk: tool settings and rules of synthesis and equivalence
# ============================================================================
# Included by the top Makefile, which defines FLOW_DIR, RESULTS, NUM_CORES,
# RTL_FILES, SDC_FLOW, SDC_SYNTH and the content stamps (stamps).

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
SYNTH_DIR    ?= $(FLOW_DIR)/synth

export SYNTH_NETLIST    := $(SYNTH_DIR)/gsu.v
export SYNTH_REPORTS    := $(SYNTH_DIR)/reports
export SYNTH_STAGES     := $(SYNTH_DIR)/stages
export SYNTH_TOP        := gsu
export SYNTH_SDC        := $(SDC_SYNTH)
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
# Synthesis on a cell pool
# ----------------------------------------------------------------------------
# A change made in metal alone is mapped onto the kinds of a cell pool
# (POOL_CELLS, given by the caller), the flop that the layout swaps for its
# scan twin, and the ties of synth.tcl. Every other cell of the standard-cell
# libraries is barred by name, except those that the RTL instantiates itself.
# The top is gsu with its constraints, or a patch module without them.

POOL_DIR     ?= $(SYNTH_DIR)/pool
POOL_TOP     ?= gsu
POOL_FILES   ?= $(RTL_FILES)
POOL_SDC     ?= $(if $(filter gsu,$(POOL_TOP)),$(SDC_SYNTH))
POOL_FIXED   := DFFHQNx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
POOL_INPUTS  := $(POOL_DIR)/$(POOL_TOP).inputs
POOL_WORK    := $(POOL_DIR)/$(POOL_TOP)
POOL_NETLIST := $(POOL_DIR)/$(POOL_TOP).v

# Names of the cells of a list of Liberty files
liberty_cells = zcat -f $(1) | sed -n 's/^[[:space:]]*cell[[:space:]]*("\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}).*/\1/p' | sort -u

# Module names of instances written on one line, as "CELL NAME ("
instantiated = sed -n 's/^[[:space:]]*\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]\+[A-Za-z_][A-Za-z0-9_]*[[:space:]]*(.*/\1/p' $(1)

.PHONY: pool-force

# The pool, files and constraints of the run, rewritten only when they change
# as the content stamps are
pool_inputs = printf '%s\n' $(sort $(POOL_CELLS) $(POOL_FIXED)) -- $(POOL_FILES) -- $(POOL_SDC)

$(POOL_INPUTS): pool-force
	@test -n "$(POOL_CELLS)" || { echo "pool synthesis needs POOL_CELLS" >&2; exit 1; }
	@mkdir -p $(dir $@)
	@$(pool_inputs) | cmp -s - $@ || $(pool_inputs) > $@

$(POOL_NETLIST): $(POOL_INPUTS) $(call stamps,$(POOL_FILES) tools/synth.tcl $(if $(POOL_SDC),$(SDC_ALL)))
	rm -rf $(POOL_WORK) $@
	mkdir -p $(POOL_WORK)
	$(call liberty_cells,$(SYNTH_LIBS)) > $(POOL_WORK)/cells.txt
	$(call liberty_cells,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) > $(POOL_WORK)/all_cells.txt
	{ printf '%s\n' $(POOL_CELLS) $(POOL_FIXED); \
	  $(call instantiated,$(POOL_FILES)) | { grep -xFf $(POOL_WORK)/all_cells.txt || test $$? = 1; }; } \
	  | sort -u > $(POOL_WORK)/allowed.txt
	grep -vxFf $(POOL_WORK)/allowed.txt $(POOL_WORK)/cells.txt > $(POOL_WORK)/dont_use.txt
	SYNTH_TOP=$(POOL_TOP) RTL_FILES="$(POOL_FILES)" SYNTH_SDC="$(POOL_SDC)" \
	SYNTH_DONT_USE="$$(cat $(POOL_WORK)/dont_use.txt)" SYNTH_NETLIST=$(POOL_WORK)/netlist.v \
	SYNTH_REPORTS=$(POOL_WORK)/reports SYNTH_STAGES=$(POOL_WORK)/stages \
	    $(SYNTH_TOOL) --run-record $(POOL_WORK)/run.json tools/synth.tcl 2>&1 | tee $(POOL_WORK)/synth.log
	python3 scripts/pool_cells.py $(POOL_WORK)/netlist.v --allowed $(POOL_WORK)/allowed.txt \
	    | tee $(POOL_WORK)/cells.rpt
	cp $(POOL_WORK)/netlist.v $@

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
