# ============================================================================
# Makefile: build of gsu from RTL to GDS
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The part selects the outline: gsu, the 2:1 part of release 1.4, or
# gsu_dense, the dense-server derivative. Each part builds in its own folder
# from one netlist, so synthesis and the content stamps are shared.
PART ?= gsu
export PART
include flow/part_$(PART).mk

BUILD     := $(PART_BUILD)
FLOW_DIR  := $(BUILD)/flow
SYNTH_DIR := build/flow/synth
NUM_CORES ?= 8
RESULTS   := $(FLOW_DIR)/results/asap7/gsu/base
LOGS      := $(FLOW_DIR)/logs/asap7/gsu/base
REPORTS   := $(FLOW_DIR)/reports/asap7/gsu/base
PLAN_DIR  := $(FLOW_DIR)/floorplan

RTL_FILES ?= rtl/gsu_pkg.sv $(filter-out rtl/gsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FLOW  := flow/constraints/$(PART_FLOW_SDC)
SDC_SYNTH := flow/constraints/gsu_synth.sdc
SDC_ALL   := $(wildcard flow/constraints/*.sdc)

# Each committed input has a checksum stamp that is rewritten only when the
# sum changes, so a stage is redone for new content and never for a new date.
# A dry run (make -n) computes no sums, so it also lists the stages behind a
# file that was only touched.
STAMP_DIR := build/flow/stamps
stamps     = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Flip-flops with a Q output have no scan twin, so only the QN flops are used.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

include tools/flow.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
        NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" PART=$(PART) \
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

$(PLAN_DIR)/outline.mk $(PLAN_DIR)/macros.tcl $(PLAN_DIR)/pins.tcl &: $(SYNTH_NETLIST) \
        $(call stamps,flow/floorplan.py flow/part_$(PART).mk)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $(PLAN_DIR) $(PART_FLOORPLAN)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(PLAN_DIR)/outline.mk $(PLAN_DIR)/macros.tcl \
                            $(PLAN_DIR)/pins.tcl $(call stamps,flow/config.mk flow/part_$(PART).mk flow/pdn.tcl \
                            flow/scan_swap.tcl)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	        do-2_floorplan do-2_floorplan.sdc
	STAGE=2_floorplan $(SAVE)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(RESULTS)/3_place.odb

# The regions come from the floorplan's netlist: registers by name, logic by
# what it connects.
$(PLAN_DIR)/regions.tcl: $(RESULTS)/2_floorplan.odb $(call stamps,flow/regions.py flow/cell_units.py)
	python3 flow/regions.py --def $(RESULTS)/2_floorplan.def $(CHECK_LEF_ARGS) --tcl $@ \
	    --report $(PLAN_DIR)/regions.rpt --free $(PLAN_DIR)/regions_free.txt

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLAN_DIR)/regions.tcl \
                             $(call stamps,flow/scan_stitch.tcl flow/place_global.tcl flow/spares.tcl flow/memory_gates.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(ORFS) PLACE_REGIONS_TCL=$(CURDIR)/$(PLAN_DIR)/regions.tcl RUN_SCRIPT=$(CURDIR)/flow/place_global.tcl \
	        RUN_LOG_NAME_STEM=3_3_place_gp run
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

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamps,flow/cts_pre.tcl flow/memory_gates.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/hold_cells.tcl)
	$(ORFS) do-4_1_cts do-4_cts
	STAGE=4_cts $(SAVE)

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamps,flow/hold_cells.tcl)
	$(ORFS) do-5_1_grt
	STAGE=5_1_grt $(SAVE)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	STAGE=5_2_route $(SAVE)

# Hold is repaired once more on the extracted wires, and the stage writes the
# filled database that the flow's route stage takes.
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(call stamps,flow/hold_repair.tcl)
	rm -f $(RESULTS)/5_3_fillcell.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=5_3_hold run
	$(ORFS) do-5_route do-5_route.sdc
	STAGE=5_route $(SAVE)

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	STAGE=6_final $(SAVE)

# Setup endpoints of a saved stage by path class, at a grade's constraints
CLASS_STAGE  ?= 5_1_grt
CLASS_SDC    ?= $(PART_CLASS_SDC)
CLASS_MARGIN ?= 150
# Extracted parasitics of a routed stage (optional); estimated without
CLASS_SPEF   ?=

.PHONY: path-classes
path-classes:
	@mkdir -p $(FLOW_DIR)/classes
	STAGE=$(CLASS_STAGE) RESULTS_DIR_REPO=$(RESULTS) CLASS_SDC=$(CLASS_SDC) CLASS_MARGIN=$(CLASS_MARGIN) \
	    CLASS_SPEF=$(CLASS_SPEF) \
	    $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/path_classes.tcl \
	    | tee $(FLOW_DIR)/classes/$(CLASS_STAGE)_$(notdir $(basename $(CLASS_SDC))).txt

PICTURE := doc/$(PART)_layout.png
picture: $(PICTURE)

$(PICTURE): $(RESULTS)/6_final.gds $(PLAN_DIR)/regions.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def REGIONS=$(PLAN_DIR)/regions.tcl IMAGE=$@ \
	    $(OPENROAD_VIEW) -exit -no_splash flow/picture.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Abstract, netlist, parasitics and GDS in one session, then the constraints
# of each mode, grade and corner and a timing view per corner, each in a
# session of its own.

VIEWS_DIR    := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_SDC     := $(PART_VIEW_SDC)
VIEW = RESULTS_DIR_REPO=$(RESULTS) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC="$(VIEW_SDC)" \
       $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/views.tcl

# The netlist's constraints of each mode and grade at each corner, such as
# gsu_func_900_slow.sdc. Their budgets count from the register nearest the
# mean clock arrival at that corner, picked as the sign-off's timing picks it
# from the final DEF.
VIEW_FLAT_SDC = $(foreach sdc,$(VIEW_SDC),$(sdc)_$(1).sdc)
VIEW_CONSTRAINTS = VIEWS_DIR=$(1) RESULTS_DIR_REPO=$(2) VIEW_SDC_NAME=$(call view_flat_name,$(3)) \
                   VIEW_CORNER=$(lastword $(subst _, ,$(3))) \
                   $(OPENROAD_VIEW) -exit -no_splash -threads $(NUM_CORES) flow/view_constraints.tcl
view_flat_name = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))

# Each corner's timing view comes with the constraints of every mode and
# grade that go with it, such as gsu_model_func_900_slow.sdc.
VIEW_MODEL_SDC = $(foreach sdc,$(VIEW_SDC),gsu_model_$(sdc:gsu_%=%)_$(1).sdc)

VIEW_FILES = gsu.lef $(foreach corner,$(VIEW_CORNERS),gsu_$(corner).lib $(call VIEW_FLAT_SDC,$(corner)) \
                 $(call VIEW_MODEL_SDC,$(corner))) gsu_chains.txt gsu_spares.txt

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(MAKE) --no-print-directory REVISION=base VIEW_MANIFEST_DIR=$(VIEWS_DIR) views-manifest

$(VIEWS_DIR)/gsu.lef: $(RESULTS)/6_final.gds $(call stamps,flow/views.tcl $(SDC_ALL))
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(VIEW)

$(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_DIR)/,$(call VIEW_FLAT_SDC,$(corner)))): \
        $(VIEWS_DIR)/%.sdc: $(VIEWS_DIR)/gsu.lef $(call stamps,flow/view_constraints.tcl)
	$(call VIEW_CONSTRAINTS,$(VIEWS_DIR),$(RESULTS),$*)

$(VIEWS_DIR)/gsu_%.lib $(addprefix $(VIEWS_DIR)/,$(call VIEW_MODEL_SDC,%)): $(VIEWS_DIR)/gsu.lef \
        $(addprefix $(VIEWS_DIR)/,$(call VIEW_FLAT_SDC,%))
	VIEW=$* $(VIEW)

# The scan chain order, from scan-in to scan-out, goes with the views.
$(VIEWS_DIR)/gsu_chains.txt: $(VIEWS_DIR)/gsu.lef
	cp $(FLOW_DIR)/scan/chains.txt $@

# The spare cells, their places and the ties of their inputs, for the next
# metal-only change
spare_list = python3 scripts/spare_pool.py --def $(1)/6_final.def $(CHECK_LEF_ARGS) --regions $(PLAN_DIR)/regions.rpt \
             --revision $(2) $(3) --list $(4)

$(VIEWS_DIR)/gsu_spares.txt: $(VIEWS_DIR)/gsu.lef $(call stamps,scripts/spare_pool.py)
	$(call spare_list,$(RESULTS),base,--base,$@)

# Both parts' pictures side by side at one scale, for the README
include scripts/picture_pair.mk

clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Testbench, models and own checks
# ----------------------------------------------------------------------------

# The project's checks read the part's own build.
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_RESULTS ?= $(RESULTS)
CHECK_CHAINS  ?= $(FLOW_DIR)/scan/chains.txt
CHECK_LOGS    ?= $(LOGS)
CHECK_REGIONS ?= $(PLAN_DIR)/regions.rpt
CHECK_SIGNOFF ?= $(BUILD)/signoff/$(PART)
CHECK_OUTLINE ?= $(PART_OUTLINE_CHECK)
CHECK_FLOW_SDC ?= $(SDC_FLOW)

include tb/bench.mk
include scripts/line_rate.mk
include model/model.mk
include scripts/checks.mk

# The part as released (both parts at release 1.7) from its own commit,
# at the flow's thread count, for the comparison of its masks with the
# part built here
REFERENCE_DIR    := build/release_$(PART)
LAYOUT_REFERENCE ?= $(REFERENCE_DIR)/$(PART_BUILD)/flow/results/asap7/gsu
LAYOUT_BUILD     ?= $(FLOW_DIR)/results/asap7/gsu
include scripts/compare.mk

.PHONY: layout-reference
layout-reference:
	test -d $(REFERENCE_DIR) || git worktree add --detach $(REFERENCE_DIR) $(PART_RELEASE)
	$(MAKE) --no-print-directory -C $(REFERENCE_DIR) PART=$(PART) NUM_CORES=8 finish eco

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

include eco/eco.mk

# Each change is a stage on the routed database of the one before: ECO A on
# the base's final database, ECO B on ECO A's. A stage reconnects spares of
# the base and writes its patched DEF without the touched nets' wires. Those
# nets are routed in a scratch session with every other wire held, their
# wiring is spliced into the patched DEF, and the result is the stage's
# 6_1_fill.odb, from which the flow's final report and GDS steps go on.
ECO_A_RESULTS := $(FLOW_DIR)/results/asap7/gsu/eco_a
ECO_B_RESULTS := $(FLOW_DIR)/results/asap7/gsu/eco_b
ECO_VIEWS_DIR := $(FLOW_DIR)/views_eco

eco_stage = $(ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=6_0_patch \
            ECO_START=$(CURDIR)/$(2)/6_final.odb ECO_SDC=$(CURDIR)/$(2)/6_final.sdc $(3) run
# The held route runs at a fixed thread count, since the router's result
# depends on it.
ECO_ROUTE_THREADS := 12
eco_route = $(ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_route \
            NUM_CORES=$(ECO_ROUTE_THREADS) \
            ECO_DEF=$(CURDIR)/$(2)/6_1_patch.def ECO_NETS=$(CURDIR)/$(2)/eco_nets.txt \
            ECO_ROUTED_DEF=$(CURDIR)/$(2)/6_1_routed.def run && \
            python3 flow/def_splice.py --patched $(2)/6_1_patch.def --routed $(2)/6_1_routed.def \
                --nets $(2)/eco_nets.txt --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                --out $(2)/6_1_fill.def && \
            $(ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/eco_load.tcl RUN_LOG_NAME_STEM=6_0_load \
            ECO_DEF=$(CURDIR)/$(2)/6_1_fill.def run
eco_finish = $(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds && \
             STAGE=6_final RESULTS_DIR_REPO=$(2) $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) \
             flow/save_views.tcl

.PHONY: eco eco-a eco-b eco-diff eco-views eco-checks
eco: $(ECO_B_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST)
eco-a: $(ECO_A_RESULTS)/6_final.gds
eco-b: $(ECO_B_RESULTS)/6_final.gds

ECO_ROUTE_INPUTS := $(call stamps,flow/eco_common.tcl flow/eco_route.tcl flow/def_splice.py flow/eco_load.tcl)

# ECO A's gate, synthesized from its patch module with only the pool's kinds
ECO_A_NEAR := @$$near
ECO_A_BINDINGS := --bind 'rid_available=flag$(ECO_A_NEAR)' --bind 'credit=credit$(ECO_A_NEAR)' \
                  --bind 'scatter_n=scatter_n$(ECO_A_NEAR)' --bind 'issue_flag_n=gated_n$(ECO_A_NEAR)'

$(ECO_A_RESULTS)/gate.tcl: $(call stamps,eco/eco_a_gate.sv flow/eco_cones.py) $(ECO_APPLIED)
	@mkdir -p $(ECO_A_RESULTS)
	$(MAKE) --no-print-directory eco-patch ECO_PATCH_TOP=eco_a_gate
	python3 flow/eco_cones.py --patch --netlist $(ECO_POOL_DIR)/eco_a_gate.v \
	    $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --prefix eco_a $(ECO_A_BINDINGS) --out $@

$(ECO_A_RESULTS)/6_1_patch.odb: $(RESULTS)/6_final.gds $(ECO_A_RESULTS)/gate.tcl $(ECO_ROUTE_INPUTS) \
                                $(call stamps,flow/eco_a.tcl)
	$(call eco_stage,eco_a,$(RESULTS),ECO_GATE=$(CURDIR)/$(ECO_A_RESULTS)/gate.tcl)

$(ECO_A_RESULTS)/6_1_fill.odb: $(ECO_A_RESULTS)/6_1_patch.odb
	$(call eco_route,eco_a,$(ECO_A_RESULTS))

$(ECO_A_RESULTS)/6_final.gds: $(ECO_A_RESULTS)/6_1_fill.odb
	$(call eco_finish,eco_a,$(ECO_A_RESULTS))

# ECO B's cones come from the changed RTL's synthesis with only the pool's
# kinds, gate for gate, and its read terms from a patch module. The cones
# are grouped by the base's register places, which no ECO moves, and take
# the core reset from the branch that the stage finds.
ECO_B_REGISTERS := u_counters.sticky[0]$$_DFF_P_ u_counters.sticky[1]$$_DFF_P_ u_csr.status_fault_clear$$_DFF_P_

$(ECO_B_RESULTS)/cones.tcl: $(ECO_APPLIED) $(RESULTS)/6_final.gds $(call stamps,flow/eco_cones.py) \
                            $(if $(PART_ECO_B_CONES),$(ECO_A_RESULTS)/6_final.gds)
	@mkdir -p $(ECO_B_RESULTS)
	$(MAKE) --no-print-directory eco-pool
	python3 flow/eco_cones.py --netlist $(ECO_POOL_DIR)/gsu.v \
	    $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	    $(foreach register,$(ECO_B_REGISTERS),--register '$(register)') \
	    --rename 'u_counters.sticky[0]$$_DFF_P_=u_counters.sticky$$_DFF_P_' \
	    --created 'u_counters.sticky[1]$$_DFF_P_@u_counters.sticky[0]$$_DFF_P_' \
	    --source 'u_core_reset_sync.second_stage_n$$_DFF_P_/QN=core_reset' \
	    --def $(RESULTS)/6_final.def --prefix eco_b $(PART_ECO_B_CONES) --out $@

ECO_B_NEAR := @$$read_flops
ECO_B_BINDINGS := $(foreach port,word_n:word_n read_pending_n:pending_n partial_n:partial_n old_d0:old_d0 \
                    old_d2:old_d2 new_d0:new_d0 new_d2:new_d2,\
                    --bind '$(subst :,=,$(port))$(ECO_B_NEAR)')

$(ECO_B_RESULTS)/read.tcl: $(call stamps,eco/eco_b_read.sv flow/eco_cones.py) $(ECO_APPLIED)
	@mkdir -p $(ECO_B_RESULTS)
	$(MAKE) --no-print-directory eco-patch ECO_PATCH_TOP=eco_b_read
	python3 flow/eco_cones.py --patch --netlist $(ECO_POOL_DIR)/eco_b_read.v \
	    $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --prefix eco_b_read $(ECO_B_BINDINGS) --out $@

$(ECO_B_RESULTS)/6_1_patch.odb: $(ECO_A_RESULTS)/6_final.gds $(ECO_B_RESULTS)/cones.tcl $(ECO_B_RESULTS)/read.tcl \
                                $(ECO_ROUTE_INPUTS) $(call stamps,flow/eco_b.tcl)
	$(call eco_stage,eco_b,$(ECO_A_RESULTS),ECO_CONES=$(CURDIR)/$(ECO_B_RESULTS)/cones.tcl \
	    ECO_READ=$(CURDIR)/$(ECO_B_RESULTS)/read.tcl ECO_PREVIOUS=$(CURDIR)/$(ECO_A_RESULTS)/eco_revision.txt)
	cp $(CHECK_CHAINS) $(ECO_B_RESULTS)/chains.txt

$(ECO_B_RESULTS)/6_1_fill.odb: $(ECO_B_RESULTS)/6_1_patch.odb
	$(call eco_route,eco_b,$(ECO_B_RESULTS))

$(ECO_B_RESULTS)/6_final.gds: $(ECO_B_RESULTS)/6_1_fill.odb
	$(call eco_finish,eco_b,$(ECO_B_RESULTS))

# Cells, supply wiring, layers and nets of each stage against its start, and
# of the revision against the base. The nets that a stage touches are those
# it routes again and those it removes behind an output left open; the
# revision's count of them must equal the sign-off's goal.
eco-diff: $(ECO_B_RESULTS)/6_final.gds
	$(call check_run,python3 scripts/metal_diff.py --start $(RESULTS)/6_final.def \
	    --final $(ECO_A_RESULTS)/6_final.def --nets $(ECO_A_RESULTS)/eco_touched.txt,metal_diff_a)
	$(call check_run,python3 scripts/metal_diff.py --start $(ECO_A_RESULTS)/6_final.def \
	    --final $(ECO_B_RESULTS)/6_final.def --nets $(ECO_B_RESULTS)/eco_touched.txt,metal_diff_b)
	$(call check_run,python3 scripts/metal_diff.py --start $(RESULTS)/6_final.def \
	    --final $(ECO_B_RESULTS)/6_final.def --nets $(ECO_B_RESULTS)/eco_revision.txt \
	    --count $(ECO_B_RESULTS)/eco_revision_count.txt --goals $(SIGNOFF_ECO_CONFIG),metal_diff)

ECO_VIEW = RESULTS_DIR_REPO=$(ECO_B_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_SDC="$(VIEW_SDC)" \
           $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) flow/views.tcl

eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_FILES))
	$(MAKE) --no-print-directory REVISION=eco VIEW_MANIFEST_DIR=$(ECO_VIEWS_DIR) views-manifest

$(ECO_VIEWS_DIR)/gsu_spares.txt: $(ECO_VIEWS_DIR)/gsu.lef $(call stamps,scripts/spare_pool.py)
	$(call spare_list,$(ECO_B_RESULTS),eco,,$@)

$(ECO_VIEWS_DIR)/gsu_chains.txt: $(ECO_VIEWS_DIR)/gsu.lef
	cp $(ECO_B_RESULTS)/chains.txt $@

$(ECO_VIEWS_DIR)/gsu.lef: $(ECO_B_RESULTS)/6_final.gds $(call stamps,flow/views.tcl $(SDC_ALL))
	@mkdir -p $(ECO_VIEWS_DIR)
	VIEW=abstract $(ECO_VIEW)

$(foreach corner,$(VIEW_CORNERS),$(addprefix $(ECO_VIEWS_DIR)/,$(call VIEW_FLAT_SDC,$(corner)))): \
        $(ECO_VIEWS_DIR)/%.sdc: $(ECO_VIEWS_DIR)/gsu.lef $(call stamps,flow/view_constraints.tcl)
	$(call VIEW_CONSTRAINTS,$(ECO_VIEWS_DIR),$(ECO_B_RESULTS),$*)

$(ECO_VIEWS_DIR)/gsu_%.lib $(addprefix $(ECO_VIEWS_DIR)/,$(call VIEW_MODEL_SDC,%)): $(ECO_VIEWS_DIR)/gsu.lef \
        $(addprefix $(ECO_VIEWS_DIR)/,$(call VIEW_FLAT_SDC,%))
	VIEW=$* $(ECO_VIEW)

# Setup that ECO A costs against its base at the part's fastest grade: the
# worst path through the nets that ECO A touched, on its stage's layout,
# against the base's worst slack, both at SS with the flow's extracted
# parasitics.
ECO_COST_SDC   ?= $(PART_CLASS_SDC)
ECO_COST_LIMIT ?= 20
setup_slack     = SLACK_DESIGN=$(1)/6_final.def SLACK_SPEF=$(1)/6_final.spef SLACK_SDC=$(ECO_COST_SDC) \
                  SLACK_LEFS="$(CHECK_LEFS)" SLACK_LIBS="$(call check_libs,SS)" SLACK_NETS=$(2) \
                  $(CHECK_OPENROAD) scripts/setup_slack.tcl

.PHONY: eco-a-cost
eco-a-cost: $(ECO_A_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/checks_eco
	$(call setup_slack,$(RESULTS),) 2>&1 | tee $(BUILD)/checks_eco/eco_a_slack_base.txt
	$(call setup_slack,$(ECO_A_RESULTS),$(ECO_A_RESULTS)/eco_touched.txt) 2>&1 \
	    | tee $(BUILD)/checks_eco/eco_a_slack_stage.txt
	python3 scripts/eco_cost.py --base $(BUILD)/checks_eco/eco_a_slack_base.txt \
	    --eco $(BUILD)/checks_eco/eco_a_slack_stage.txt --limit-ps $(ECO_COST_LIMIT) --name eco_a_cost \
	    2>&1 | tee $(BUILD)/checks_eco/eco_a_cost.log

# The project's checks on the ECO revision's database, chains and RTL
# The outline and floorplan are the base's, so the starting utilization is
# measured on the base's placed DEF and every other item on the ECO database.
ECO_CHECKS = CHECKS_DIR=$(BUILD)/checks_eco CHECK_RESULTS=$(ECO_B_RESULTS) \
             CHECK_PLACED=$(ECO_B_RESULTS)/6_final.def CHECK_PLACED_LIMIT=0.70 \
             CHECK_START_DEF=$(RESULTS)/3_3_place_gp.def \
             CHECK_CHAINS=$(ECO_B_RESULTS)/chains.txt \
             CHECK_RTL="$(ECO_RTL_FILES) $(sort $(wildcard model/sram/*.sv))"

eco-checks: $(ECO_B_RESULTS)/6_final.gds eco-src
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) checks

# ----------------------------------------------------------------------------
# Test and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG         := signoff/$(PART).toml
SIGNOFF_ECO_CONFIG     := signoff/$(PART)_eco.toml
SIGNOFF_900_CONFIG     := signoff/gsu_900.toml
SIGNOFF_ECO_900_CONFIG := signoff/gsu_eco_900.toml
SIGNOFF_FLAGS          ?=

# One sign-off run at 8 threads peaks at some 25 GiB resident, in the checks
# of its first minutes, and a flow build at 2.2 GiB (runs m05 and s21). Two
# runs started together reach their peaks together, which is more than the
# 47 GiB of the build machine, so the runs go one at a time by default.
SIGNOFF_THREADS        ?= 8
SIGNOFF_RUNS           ?= 1

# The design descriptions of the 900 MHz grade are the committed ones with
# that grade's clock periods, taken from its limits.
GRADE_DIR     := build/grade_900
GRADE_DESIGNS := $(GRADE_DIR)/design.json $(GRADE_DIR)/gsu_eco.json
grade_design   = python3 scripts/grade_design.py $(1) --limits signoff/gsu_900.limits.toml \
                 --clock clk=core_clk --clock clk_axil=axil_clk --out $(2)

$(GRADE_DIR)/design.json: $(call stamps,design.json signoff/gsu_900.limits.toml scripts/grade_design.py)
	@mkdir -p $(GRADE_DIR)
	$(call grade_design,design.json,$@)

$(GRADE_DIR)/gsu_eco.json: $(call stamps,eco/gsu_eco.json signoff/gsu_900.limits.toml scripts/grade_design.py)
	@mkdir -p $(GRADE_DIR)
	$(call grade_design,eco/gsu_eco.json,$@)

.PHONY: test signoff signoff-base signoff-eco signoff-base-900 signoff-eco-900 grade-designs
grade-designs: $(GRADE_DESIGNS)

# The checks of every landing: function of both revisions, then for each
# part the flow through global placement with its own checks and the
# equivalence proof, the early sign-off runs on the placed design and the
# floorplan check.
test: grade-designs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci-function
	$(MAKE) --no-print-directory bench-carry
	$(MAKE) --no-print-directory bench-line-rate bench-line-rate-before
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory bench-line-rate-eco
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/ci-eco-function
	$(MAKE) --no-print-directory PART=gsu ci-layout
	$(MAKE) --no-print-directory PART=gsu_dense ci-layout

PART_BASES := $(filter-out %_eco %_eco_900,$(PART_SIGNOFF))

.PHONY: ci-layout
ci-layout:
	$(MAKE) --no-print-directory ci
	$(foreach config,$(PART_BASES),signoff run signoff/$(config).toml --early $(RESULTS)/3_3_place_gp.def \
	    -j $(NUM_CORES) --out $(BUILD)/signoff/ci-early-$(config) &&) true
	$(MAKE) --no-print-directory floorplan_check CHECK_PLACED=$(RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory memory_clock memory_clock_open CHECK_FINAL_V=$(RESULTS)/3_3_place_gp.v

# Both revisions of the part from a clean checkout to GDS and views, then
# the sign-off command and the project's own checks on each revision at each
# of the part's grades; every step runs, and any failure fails the target.
# SIGNOFF_FLAGS passes --record or --release. Every configuration is judged
# even when another misses, and every check runs even when one before it
# fails. The layouts and views are built first, one stage at a time; then
# SIGNOFF_RUNS sign-off runs of SIGNOFF_THREADS threads each go side by side.
# The project's checks do not depend on the grade, except the clock tree's
# constraints, so the 900 MHz targets repeat only that one, and ECO A's cost
# is judged at the part's fastest grade.
SIGNOFF_TARGETS := $(if $(filter gsu,$(PART)),signoff-base signoff-base-900 signoff-eco signoff-eco-900,\
                     signoff-base signoff-eco)
SIGNOFF_ECO_COST := $(if $(filter gsu,$(PART)),,eco-a-cost)

signoff:
	$(MAKE) --no-print-directory finish views picture eco eco-views eco-src grade-designs
	$(MAKE) --no-print-directory -j$(SIGNOFF_RUNS) -k $(SIGNOFF_TARGETS)

signoff-base: finish views picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PART) || status=1; \
	$(MAKE) --no-print-directory -k checks bench-carry bench-line-rate bench-line-rate-before placed_breakdown \
	    views-check views-check-cases || status=1; \
	exit $$status

signoff-eco: eco eco-views eco-src
	status=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PART)_eco \
	    || status=1; \
	$(MAKE) --no-print-directory -k eco-diff eco-checks $(SIGNOFF_ECO_COST) || status=1; \
	$(MAKE) --no-print-directory -k REVISION=eco views-check bench-line-rate-eco || status=1; \
	exit $$status

# The line-rate bench on the ECO revision's RTL
.PHONY: bench-line-rate-eco
bench-line-rate-eco: eco-src
	$(MAKE) --no-print-directory bench-line-rate LINE_RATE_RTL_DIR=$(ECO_SRC)/rtl \
	    LINE_RATE_BUILD=$(CURDIR)/build/line_rate/eco

signoff-base-900: finish views picture grade-designs
	status=0; \
	signoff run $(SIGNOFF_900_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gsu_900 || status=1; \
	$(MAKE) --no-print-directory CHECKS_DIR=build/checks_900 CHECK_SDC=flow/constraints/gsu_func_900.sdc \
	    clock_tree || status=1; \
	exit $$status

signoff-eco-900: eco eco-views eco-src grade-designs
	status=0; \
	signoff run $(SIGNOFF_ECO_900_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gsu_eco_900 || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) CHECKS_DIR=$(BUILD)/checks_eco_900 \
	    CHECK_SDC=flow/constraints/gsu_func_900.sdc clock_tree || status=1; \
	$(MAKE) --no-print-directory eco-a-cost || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off view checks
# ----------------------------------------------------------------------------
# Each check reads the view files of one revision on one side and that
# revision's final database on the other. REVISION is base or eco.

REVISION ?= base
VIEW_CHECK_VIEWS   ?= $(if $(filter eco,$(REVISION)),$(ECO_VIEWS_DIR),$(VIEWS_DIR))
VIEW_CHECK_RESULTS ?= $(if $(filter eco,$(REVISION)),$(ECO_B_RESULTS),$(RESULTS))
VIEW_CHECK_DIR     ?= $(BUILD)/checks/views_$(REVISION)
VIEW_CHECK_GRADES  ?= $(PART_VIEW_GRADES)

include scripts/views_model.mk
include scripts/views_abstract.mk
include scripts/views_lists.mk

.PHONY: views-check views-check-cases
views-check: views-check-model views-check-abstract views-check-sta views-check-lists

# Each view check on its bad inputs, made from this revision's views
views-check-cases: views-check-model-cases views-check-abstract-cases views-check-sta-cases views-check-lists-cases
