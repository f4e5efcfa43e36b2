# ============================================================================
# checks.mk: the project's own checks
# ============================================================================
# Included by the top Makefile, or run alone from the repository root as
# make -f scripts/checks.mk checks

CHECKS_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(CHECKS_HOME)/../tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECKS_DIR      ?= build/checks
CHECK_RESULTS   ?= build/flow/results/asap7/gsu/base
CHECK_PLACED    ?= $(CHECK_RESULTS)/3_3_place_gp.def
CHECK_START_DEF ?= $(CHECK_PLACED)
CHECK_FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_FINAL_V   ?= $(CHECK_RESULTS)/6_final.v
CHECK_CHAINS    ?= build/flow/scan/chains.txt
CHECK_CONFIG    ?= flow/config.mk
CHECK_SDC       ?= flow/constraints/gsu_func.sdc
CHECK_FLOW_SDC  ?= flow/constraints/gsu_flow.sdc
CHECK_LOGS      ?= build/flow/logs/asap7/gsu/base
CHECK_RTL       ?= rtl/gsu_pkg.sv $(filter-out rtl/gsu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard model/sram/*.sv))
CHECK_PYTHON    ?= python3
CHECK_OPENROAD  ?= openroad -threads 4 -no_init -no_splash -exit
CHECK_OUTLINE   ?=

# The derivative's outline targets, for the floorplan check's cases
DENSE_OUTLINE := --outline die --aspect 1.5 --aspect-tolerance 0.01 --die-area 40500 \
                 --utilization 51.4 --utilization-tolerance 3.0

# ASAP7 has one RC set, so one SPEF serves every corner.
CHECK_SPEF_slow    ?= $(CHECK_RESULTS)/6_final.spef
CHECK_SPEF_typical ?= $(CHECK_RESULTS)/6_final.spef
CHECK_SPEF_fast    ?= $(CHECK_RESULTS)/6_final.spef

CHECK_KIT    := $(FLOW_HOME)/platforms/asap7
CHECK_MACROS := fakeram7_64x256 fakeregfile_32x46
CHECK_LEFS   := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/lef/$(macro).lef)
CHECK_LEF_ARGS := $(addprefix --lef ,$(CHECK_LEFS))

# Liberty of one corner: SS, TT or FF
check_libs = $(foreach vt,LVT RVT SLVT,\
               $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/lib/NLDM/$(macro).lib)
CHECK_CORNERS := slow:SS typical:TT fast:FF

# Every check writes its log, and its status is the script's own.
check_run = mkdir -p $(CHECKS_DIR) && set -o pipefail && ( $(1) ) 2>&1 | tee $(abspath $(CHECKS_DIR))/$(2).log

.PHONY: checks channel_density channel_density_final floorplan_check clock_tree slvt_share scan_shift x_check check_cases \
        memory_clock memory_clock_open power_groups hold_paths memory_timing input_registers \
        placed_breakdown spare_pool

checks: channel_density channel_density_final floorplan_check clock_tree slvt_share scan_shift x_check \
        memory_clock spare_pool

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A new placement is held to 0.66, since routing has added up to 147 nets at
# a cut between the placed and the final layout.
CHECK_PLACED_LIMIT ?= 0.66

channel_density:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CHECK_PLACED) \
	    $(CHECK_LEF_ARGS) --limit $(CHECK_PLACED_LIMIT) --report $(CHECKS_DIR)/channel_density.rpt,channel_density)

# The tree, hold repair and routing add nets across the cuts, so the final
# layout is counted as well.
channel_density_final:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CHECK_FINAL_DEF) \
	    $(CHECK_LEF_ARGS) --report $(CHECKS_DIR)/channel_density_final.rpt,channel_density_final)

floorplan_check:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/floorplan_check.py --def $(CHECK_PLACED) \
	    --start-def $(CHECK_START_DEF) $(CHECK_LEF_ARGS) --config $(CHECK_CONFIG) --chains $(CHECK_CHAINS) \
	    --flow-home $(FLOW_HOME) $(CHECK_OUTLINE),floorplan_check)

# The free pool is held to its limits on the base only, because an ECO
# revision has used some of it. The revision is the results folder's name.
CHECK_REGIONS    ?= build/flow/floorplan/regions.rpt
CHECK_REVISION   ?= $(notdir $(patsubst %/,%,$(dir $(CHECK_FINAL_DEF))))
CHECK_SPARE_BASE ?= $(if $(filter base,$(CHECK_REVISION)),--base)

spare_pool:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/spare_pool.py --def $(CHECK_FINAL_DEF) $(CHECK_LEF_ARGS) \
	    --regions $(CHECK_REGIONS) $(CHECK_SPARE_BASE) --revision $(CHECK_REVISION) \
	    --report $(CHECKS_DIR)/spare_pool.rpt --list $(CHECKS_DIR)/gsu_spares.txt,spare_pool)

# A measurement, kept out of checks. It fails on an instance of no known kind.
placed_breakdown:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/placed_breakdown.py --def $(CHECK_FINAL_DEF) \
	    $(CHECK_LEF_ARGS) --logs $(CHECK_LOGS) --config $(CHECK_CONFIG) --sdc $(CHECK_FLOW_SDC),placed_breakdown)

# Measurements of a signed-off layout, kept out of checks
CHECK_SIGNOFF  ?= build/signoff/gsu
HOLD_MARGIN_PS ?= 12

power_groups:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/power_groups.py \
	    --instances $(CHECK_SIGNOFF)/power/instances.tsv --activity $(CHECK_SIGNOFF)/activity/activity.tcl \
	    --def $(CHECK_FINAL_DEF) $(CHECK_LEF_ARGS) \
	    $(foreach macro,$(CHECK_MACROS),--lib $(CHECK_KIT)/lib/NLDM/$(macro).lib) \
	    --limits signoff/gsu.limits.toml --report $(CHECK_SIGNOFF)/report.json,power_groups)

hold_paths:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for mode in func shift cells; do \
	    HOLD_MODE=$$mode HOLD_WORK=$(CHECKS_DIR) HOLD_DESIGN=$(CHECK_FINAL_DEF) HOLD_LEFS="$(CHECK_LEFS)" \
	    HOLD_LIBS="$(call check_libs,FF)" HOLD_SPEF=$(CHECK_SPEF_fast) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	    FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) $(CHECKS_HOME)/hold_paths.tcl > $(CHECKS_DIR)/hold_paths_$$mode.log 2>&1 \
	        || status=1; \
	    sed -n '/^Hold repair target/,/^median/p;/^cell /,$$p;/cannot read/p' $(CHECKS_DIR)/hold_paths_$$mode.log; \
	done; \
	exit $$status

# The gated memory clocks on the routed layout: enable setup, hold, read
# paths and the clock length after the common point
memory_timing:
	$(call check_run,MEMORY_DESIGN=$(CHECK_FINAL_DEF) MEMORY_LEFS="$(CHECK_LEFS)" \
	    MEMORY_LIBS_SLOW="$(call check_libs,SS)" MEMORY_LIBS_FAST="$(call check_libs,FF)" \
	    MEMORY_SPEF_SLOW=$(CHECK_SPEF_slow) MEMORY_SPEF_FAST=$(CHECK_SPEF_fast) MEMORY_SDC=$(CHECK_SDC) \
	    $(CHECK_OPENROAD) $(CHECKS_HOME)/memory_timing.tcl,memory_timing)

# Setup room and launched hold slack at the registers behind the wide inputs
INPUT_GROUPS ?= l1_rsp_data* l1_rsp_rid* l1_rsp_valid l1_rsp_fault sch_index* sch_data*

input_registers:
	$(call check_run,INPUT_DESIGN=$(CHECK_FINAL_DEF) INPUT_LEFS="$(CHECK_LEFS)" \
	    INPUT_LIBS_SLOW="$(call check_libs,SS)" INPUT_LIBS_FAST="$(call check_libs,FF)" \
	    INPUT_SPEF=$(CHECK_SPEF_fast) INPUT_SDC=$(CHECK_SDC) INPUT_PORTS="$(INPUT_GROUPS)" \
	    $(CHECK_OPENROAD) $(CHECKS_HOME)/input_registers.tcl,input_registers)

clock_tree:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for entry in $(CHECK_CORNERS); do \
	    corner=$${entry%%:*}; \
	    case $$corner in \
	        slow) libs="$(call check_libs,SS)"; spef=$(CHECK_SPEF_slow) ;; \
	        typical) libs="$(call check_libs,TT)"; spef=$(CHECK_SPEF_typical) ;; \
	        fast) libs="$(call check_libs,FF)"; spef=$(CHECK_SPEF_fast) ;; \
	    esac; \
	    CLOCK_CORNER=$$corner CLOCK_DESIGN=$(CHECK_FINAL_DEF) CLOCK_LEFS="$(CHECK_LEFS)" \
	    CLOCK_LIBS="$$libs" CLOCK_SPEF=$$spef CLOCK_SDC=$(CHECK_SDC) \
	    $(CHECK_OPENROAD) $(CHECKS_HOME)/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$$corner.log 2>&1 \
	        || status=1; \
	    sed -n '/^corner/,$$p;/cannot run/p' $(CHECKS_DIR)/clock_tree_$$corner.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

slvt_share:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/slvt_share.py $(CHECK_FINAL_V),slvt_share)

scan_shift:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/scan_shift.py --netlist $(CHECK_FINAL_V) --top gsu \
	    --chains $(CHECK_CHAINS) $(CHECK_LEF_ARGS) --work $(CHECKS_DIR)/scan_shift,scan_shift)

# Clock pulses at every memory pin against its enable, on the bench's workload
memory_clock:
	$(call check_run,$(CHECK_PYTHON) $(CHECKS_HOME)/memory_clock_check.py --netlist $(CHECK_FINAL_V) --top gsu \
	    $(CHECK_LEF_ARGS) --work $(CHECKS_DIR)/memory_clock,memory_clock)

# The same netlist with one gate held open must fail.
memory_clock_open:
	@mkdir -p $(CASES_DIR)
	@$(CHECK_PYTHON) $(CASES)/memory_clock_case.py $(CHECK_FINAL_V) $(CASES_DIR)/memory_clock_open.v
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/memory_clock_check.py --netlist $(CASES_DIR)/memory_clock_open.v \
	    --top gsu $(CHECK_LEF_ARGS) --work $(CASES_DIR)/memory_clock_open,memory_clock_open)

# Absolute paths, because the simulator reads the list from its own folder.
x_check:
	@mkdir -p $(CHECKS_DIR)/x_check
	printf '%s\n' $(abspath $(CHECK_RTL) $(CHECKS_HOME)/cell_models.v $(CHECKS_HOME)/x_check_tb.sv) \
	    > $(CHECKS_DIR)/x_check/files.f
	$(call check_run,cd $(CHECKS_DIR)/x_check && $(X_SIM) $(X_SIM_FILES) files.f $(X_SIM_TOP) x_check_tb,x_check)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail (exit 1, not 2) on its bad input and pass on its good
# one. check_cases stops at the first check that does not. The spare pool
# cases lift the area limit, because a fragment's pool is most of its area.

CASES     := tests/cases
CASES_DIR := $(CHECKS_DIR)/cases

expect_fail = echo "== $(2): must fail"; ( $(1) ) > $(CASES_DIR)/$(2).log 2>&1; status=$$?; tail -n 3 $(CASES_DIR)/$(2).log; \
              if [ $$status -ne 1 ]; then echo "$(2): exit $$status, not the failure expected"; exit 1; fi
expect_pass = echo "== $(2): must pass"; ( $(1) ) > $(CASES_DIR)/$(2).log 2>&1 || { tail -n 20 $(CASES_DIR)/$(2).log; \
              echo "$(2): failed on a good input"; exit 1; }

check_cases:
	@mkdir -p $(CASES_DIR)
	@$(call expect_pass,$(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CASES)/channel_sparse.def \
	    $(CHECK_LEF_ARGS),channel_sparse)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CASES)/channel_crowded.def \
	    $(CHECK_LEF_ARGS),channel_crowded)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CASES)/channel_gap.def \
	    --step 100 $(CHECK_LEF_ARGS),channel_gap)
	@$(call expect_pass,$(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CASES)/channel_open_gap.def \
	    --step 100 $(CHECK_LEF_ARGS),channel_open_gap)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/cut_units.py --def $(CASES)/placed_unknown.def \
	    --first 1 --last 5 $(CHECK_LEF_ARGS),cut_units_unknown)
	@$(CHECK_PYTHON) $(CASES)/floorplan_case.py $(CASES_DIR)/floorplan_planned
	@$(CHECK_PYTHON) $(CASES)/floorplan_case.py --faulty $(CASES_DIR)/floorplan_faulty
	@$(foreach case,planned faulty,\
	    $(call expect_$(if $(filter planned,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/floorplan_check.py \
	        --def $(CASES_DIR)/floorplan_$(case)/gsu.def $(CHECK_LEF_ARGS) \
	        --config $(CASES_DIR)/floorplan_$(case)/config.mk --chains $(CASES_DIR)/floorplan_$(case)/gsu.chains \
	        --flow-home $(FLOW_HOME),floorplan_$(case));)
	@$(call expect_fail,CLOCK_DESIGN=$(CASES)/clock_chain.v CLOCK_TOP=clock_chain CLOCK_LEFS="$(CHECK_LEFS)" \
	    CLOCK_LIBS="$(call check_libs,SS)" CLOCK_SDC=$(CASES)/clock_chain.sdc CLOCK_LIMITS_PS="core_clk 350" CLOCK_MACRO_PINS=0 \
	    $(CHECK_OPENROAD) $(CHECKS_HOME)/clock_tree.tcl,clock_chain)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/slvt_share.py $(CASES)/slvt_heavy.v,slvt_heavy)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/placed_breakdown.py --def $(CASES)/placed_unknown.def \
	    $(CHECK_LEF_ARGS),placed_unknown)
	@$(foreach case,small skip,\
	    $(call expect_$(if $(filter small,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/scan_shift.py \
	        --netlist $(CASES)/scan_$(case).v --top scan_$(case) --chains $(CASES)/scan_small.chains \
	        $(CHECK_LEF_ARGS) --work $(CASES_DIR)/scan_$(case),scan_$(case));)
	@$(foreach case,small tie_heavy,\
	    $(call expect_$(if $(filter small,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/spare_pool.py \
	        --def $(CASES)/spare_$(case).def $(CHECK_LEF_ARGS) --area-limit 100,spare_$(case));)
	@$(foreach case,good moved grid clock,\
	    $(call expect_$(if $(filter good,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/metal_diff.py \
	        --start $(CASES)/metal_start.def --final $(CASES)/metal_$(case).def,metal_$(case));)
	@$(foreach case,goal goal_stale,\
	    $(call expect_$(if $(filter goal,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/metal_diff.py \
	        --start $(CASES)/metal_start.def --final $(CASES)/metal_good.def --nets $(CASES)/metal_good.nets \
	        --count $(CASES)/metal_good.count --goals $(CASES)/metal_$(case).toml,metal_$(case));)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/congestion_map.py $(CASES)/congestion_bad.rpt,congestion_bad)
	@$(foreach case,near far,\
	    $(call expect_$(if $(filter near,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/eco_cost.py \
	        --base $(CASES)/eco_cost_base.txt --eco $(CASES)/eco_cost_$(case).txt --limit-ps 20,eco_cost_$(case));)
	@$(call expect_fail,$(CHECK_PYTHON) flow/def_splice.py --patched $(CASES)/def_splice_missing_net.patched.def \
	    --routed $(CASES)/def_splice_missing_net.routed.def --nets $(CASES)/def_splice_missing_net.nets \
	    --lef $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef --out $(CASES_DIR)/def_splice_missing_net.def,def_splice_missing_net)
	@mkdir -p $(CASES_DIR)/x_unreset
	@printf '%s\n' $(abspath $(CASES)/x_unreset_gsu.sv $(CHECKS_HOME)/x_check_tb.sv) > $(CASES_DIR)/x_unreset/files.f
	@$(call expect_fail,cd $(CASES_DIR)/x_unreset && $(X_SIM) $(X_SIM_FILES) files.f $(X_SIM_TOP) x_check_tb,x_unreset)
	@$(call expect_pass,$(CHECK_PYTHON) $(CHECKS_HOME)/power_groups.py --instances $(CASES)/power_small.tsv \
	    --activity $(CASES)/power_small.activity --def $(CASES)/power_small.def $(CHECK_LEF_ARGS) \
	    --limits signoff/gsu.limits.toml,power_small)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/power_groups.py --instances $(CASES)/power_unknown.tsv \
	    --activity $(CASES)/power_small.activity --def $(CASES)/power_small.def $(CHECK_LEF_ARGS) \
	    --limits signoff/gsu.limits.toml,power_unknown)
	@$(CHECK_PYTHON) $(CASES)/floorplan_case.py --dense $(CASES_DIR)/floorplan_dense
	@$(call expect_pass,$(CHECK_PYTHON) $(CHECKS_HOME)/floorplan_check.py \
	    --def $(CASES_DIR)/floorplan_dense/gsu.def $(CHECK_LEF_ARGS) --config $(CASES_DIR)/floorplan_dense/config.mk \
	    --chains $(CASES_DIR)/floorplan_dense/gsu.chains --flow-home $(FLOW_HOME) $(DENSE_OUTLINE),floorplan_dense)
	@$(call expect_fail,$(CHECK_PYTHON) $(CHECKS_HOME)/floorplan_check.py \
	    --def $(CASES_DIR)/floorplan_planned/gsu.def $(CHECK_LEF_ARGS) --config $(CASES_DIR)/floorplan_planned/config.mk \
	    --chains $(CASES_DIR)/floorplan_planned/gsu.chains --flow-home $(FLOW_HOME) $(DENSE_OUTLINE),floorplan_wide_in_slot)
	@$(foreach case,sparse crowded,\
	    $(CHECK_PYTHON) $(CHECKS_HOME)/channel_density.py --def $(CASES)/channel_$(case).def $(CHECK_LEF_ARGS) \
	        --report $(CASES_DIR)/channel_$(case).rpt > /dev/null || test $$? = 1; \
	    $(call expect_$(if $(filter sparse,$(case)),pass,fail),$(CHECK_PYTHON) $(CHECKS_HOME)/cut_recount.py \
	        --placed $(CASES_DIR)/channel_$(case).rpt --final $(CASES_DIR)/channel_$(case).rpt \
	        --tracks $(CASES_DIR)/channel_$(case).rpt,cut_recount_$(case));)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) memory_clock_open
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout_compare_cases
	@echo "check_cases: every check failed on its bad input and passed on its good one"
