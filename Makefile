# ============================================================================
# Makefile: build of gsu from RTL to GDS
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_DIR  := build/flow
NUM_CORES ?= 8
RESULTS   := $(FLOW_DIR)/results/asap7/gsu/base
LOGS      := $(FLOW_DIR)/logs/asap7/gsu/base
REPORTS   := $(FLOW_DIR)/reports/asap7/gsu/base
PLAN_DIR  := $(FLOW_DIR)/floorplan

RTL_FILES ?= rtl/gsu_pkg.sv $(filter-out rtl/gsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FLOW  := flow/constraints/gsu_flow.sdc
SDC_ALL   := $(wildcard flow/constraints/*.sdc)

# Each committed input has a checksum stamp that is rewritten only when the
# sum changes, so a stage is redone for new content and never for a new date.
# A dry run (make -n) computes no sums, so it also lists the stages behind a
# file that was only touched.
STAMP_DIR := $(FLOW_DIR)/stamps
stamps     = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Flip-flops with a Q output have no scan twin, so only the QN flops are used.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

include tools/flow.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
        PLAN_DIR=$(CURDIR)/$(PLAN_DIR) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST)

# Every stage leaves its database, a DEF and a netlist.
SAVE = RESULTS_DIR_REPO=$(RESULTS) $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/save_views.tcl

.PHONY: all synth floorplan place ci cts grt route finish gds picture views equiv clean
all: finish picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamps,$(SDC_ALL)) $(PLAN_DIR)/outline.mk
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FLOW) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(PLAN_DIR)/outline.mk $(PLAN_DIR)/macros.tcl $(PLAN_DIR)/pins.tcl &: $(SYNTH_NETLIST) $(call stamps,flow/floorplan.py)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $(PLAN_DIR)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(PLAN_DIR)/outline.mk $(PLAN_DIR)/macros.tcl \
                            $(PLAN_DIR)/pins.tcl $(call stamps,flow/config.mk flow/pdn.tcl flow/scan_swap.tcl)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	        do-2_floorplan do-2_floorplan.sdc
	STAGE=2_floorplan $(SAVE)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call stamps,flow/scan_stitch.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE=3_3_place_gp $(SAVE)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE=3_place $(SAVE)

# The CI variant stops after global placement and fails on what the flow
# checks there.
ci: $(RESULTS)/3_3_place_gp.odb
	STAGE=3_3_place_gp RESULTS_DIR_REPO=$(RESULTS) $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/check_placed.tcl
	$(MAKE) --no-print-directory equiv

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamps,flow/cts_pre.tcl flow/cts_post.tcl)
	$(ORFS) do-4_1_cts do-4_cts
	STAGE=4_cts $(SAVE)

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	STAGE=5_1_grt $(SAVE)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE=5_route $(SAVE)

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	STAGE=6_final $(SAVE)

picture: doc/gsu_layout.png

doc/gsu_layout.png: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def IMAGE=$@ \
	    $(OPENROAD_VIEW) -exit -no_splash flow/picture.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics, constraints and GDS in one session, then a
# timing view per corner, each in a session of its own.

VIEWS_DIR    := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW = RESULTS_DIR_REPO=$(RESULTS) VIEWS_DIR=$(VIEWS_DIR) \
       $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/views.tcl

views: $(VIEWS_DIR)/gsu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/gsu_$(corner).lib)

$(VIEWS_DIR)/gsu.lef: $(RESULTS)/6_final.gds $(call stamps,flow/views.tcl $(SDC_ALL))
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(VIEW)

$(VIEWS_DIR)/gsu_%.lib: $(VIEWS_DIR)/gsu.lef
	VIEW=$* $(VIEW)

clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Testbench, models and own checks
# ----------------------------------------------------------------------------

include tb/bench.mk
include model/model.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Test and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/gsu.toml

.PHONY: test signoff

# The checks of every landing: function, the flow through global placement
# with its own checks and the equivalence proof, the early sign-off run on
# the placed design, and the floorplan check.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-function
	$(MAKE) --no-print-directory ci
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.def -j $(NUM_CORES) --out build/signoff/ci-early
	$(MAKE) --no-print-directory floorplan_check CHECK_PLACED=$(RESULTS)/3_3_place_gp.def

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks; every step runs, and any failure fails the target.
signoff: finish views picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/gsu || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
