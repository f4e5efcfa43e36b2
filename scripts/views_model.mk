# ============================================================================
# views_model.mk: timing views against flat timing of the views
# ============================================================================
# Included by the top Makefile after scripts/checks.mk.

MODEL_VIEWS     ?= $(VIEW_CHECK_VIEWS)
MODEL_NETLIST   ?= $(MODEL_VIEWS)/gsu.v
MODEL_SPEF      ?= $(MODEL_VIEWS)/gsu.spef
MODEL_CORNERS   ?= slow typical fast
MODEL_MODES     ?= func shift
MODEL_WORK      ?= $(VIEW_CHECK_DIR)/views_model
MODEL_WAIVERS   ?= scripts/model_waivers.txt
MODEL_TOLERANCE ?= 5
MODEL_STA       ?= timeout 1800 sta -threads 4 -no_init -no_splash -exit
MODEL_JOBS      ?= 2

model_code_slow    := SS
model_code_typical := TT
model_code_fast    := FF

# Runs as mode:grade:corner for grades, modes and corners
model_runs = $(foreach grade,$(1),$(foreach mode,$(2),$(foreach corner,$(3),$(mode):$(grade):$(corner))))

# Table stem of a run in a work folder, such as WORK/slow/gsu_func_900
model_stem = $(2)/$(word 3,$(subst :, ,$(1)))/gsu_$(word 1,$(subst :, ,$(1)))$(if $(filter 900,$(word 2,$(subst :, ,$(1)))),_900)

model_tables = $(foreach run,$(1),$(call model_stem,$(run),$(2)).model.tsv $(call model_stem,$(run),$(2)).flat.tsv)
model_pairs  = $(foreach run,$(1),--pair "$(subst :, ,$(run))" \
                 $(call model_stem,$(run),$(2)).model.tsv $(call model_stem,$(run),$(2)).flat.tsv)

# Tables of the runs in $(1) into the work folder $(2), with the make
# settings in $(4), then the comparison into the report $(3). Its status is
# the comparison's own: 1 for a difference, 2 for a check that cannot run.
model_check = rm -rf $(2) && mkdir -p $(2) && \
              $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_JOBS) MODEL_WORK=$(2) $(4) \
                  $(call model_tables,$(1),$(2)) && \
              $(CHECK_PYTHON) scripts/model_compare.py --waivers $(MODEL_WAIVERS) --tolerance $(MODEL_TOLERANCE) \
                  --report $(3) $(call model_pairs,$(1),$(2))

.PHONY: views-check-model views-check-model-cases

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Each corner's timing view is timed in a netlist of its own under that
# corner's constraints, and the flat netlist with its parasitics under the
# mode's, two STA runs at a time. Every table is made afresh.

MODEL_RUNS = $(call model_runs,$(VIEW_CHECK_GRADES),$(MODEL_MODES),$(MODEL_CORNERS))

views-check-model: CHECKS_DIR = $(VIEW_CHECK_DIR)
views-check-model:
	$(call check_run,$(call model_check,$(MODEL_RUNS),$(MODEL_WORK),$(VIEW_CHECK_DIR)/views_model.rpt),views_model)

model_corner = $(notdir $(patsubst %/,%,$(dir $(1))))
model_libs   = $(call check_libs,$(model_code_$(call model_corner,$(1))))

$(MODEL_WORK)/%.model.tsv:
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) scripts/model_netlist.py --lib $(MODEL_VIEWS)/gsu_$(call model_corner,$@).lib --out $(basename $@).v
	MODEL_SIDE=model MODEL_OUT=$@ MODEL_TOP=gsu_model MODEL_NETLIST=$(basename $@).v \
	    MODEL_LIB=$(MODEL_VIEWS)/gsu_$(call model_corner,$@).lib \
	    MODEL_SDC=$(MODEL_VIEWS)/gsu_model_$(patsubst gsu_%,%,$(notdir $*))_$(call model_corner,$@).sdc \
	    MODEL_LIBS="$(call model_libs,$@)" \
	    $(MODEL_STA) scripts/model_timing.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }

$(MODEL_WORK)/%.flat.tsv:
	@mkdir -p $(dir $@)
	MODEL_SIDE=flat MODEL_OUT=$@ MODEL_TOP=gsu MODEL_NETLIST=$(MODEL_NETLIST) MODEL_SPEF=$(MODEL_SPEF) \
	    MODEL_SDC=$(MODEL_VIEWS)/$(notdir $*)_$(call model_corner,$@).sdc MODEL_LIBS="$(call model_libs,$@)" \
	    $(MODEL_STA) scripts/model_timing.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# At the fast corner and the first grade in functional mode: the views as
# they are must pass, the slow view standing in for the fast one must fail,
# and so must the flat netlist timed without its parasitics. So must a fast
# view whose sch_ input setup is lowered by 15 ps, which then reads between
# 5 and 20 ps optimistic there: past the tolerance, but inside the limit of
# the pessimism waiver on that group.

MODEL_CASE_DIR  := $(VIEW_CHECK_DIR)/cases/views_model
MODEL_CASE_RUNS := $(call model_runs,$(firstword $(VIEW_CHECK_GRADES)),func,fast)
model_case = $(call model_check,$(MODEL_CASE_RUNS),$(MODEL_CASE_DIR)/$(1),$(MODEL_CASE_DIR)/$(1).rpt,$(2))

views-check-model-cases: CASES_DIR = $(MODEL_CASE_DIR)
views-check-model-cases:
	@rm -rf $(MODEL_CASE_DIR)
	@mkdir -p $(MODEL_CASE_DIR)/slow_as_fast_views
	@for file in $(abspath $(MODEL_VIEWS))/*; do ln -s $$file $(MODEL_CASE_DIR)/slow_as_fast_views/; done
	@ln -sf $(abspath $(MODEL_VIEWS))/gsu_slow.lib $(MODEL_CASE_DIR)/slow_as_fast_views/gsu_fast.lib
	@mkdir -p $(MODEL_CASE_DIR)/sch_optimistic_views
	@for file in $(abspath $(MODEL_VIEWS))/*; do ln -s $$file $(MODEL_CASE_DIR)/sch_optimistic_views/; done
	@rm $(MODEL_CASE_DIR)/sch_optimistic_views/gsu_fast.lib
	@$(CHECK_PYTHON) scripts/view_optimistic_case.py --lib $(MODEL_VIEWS)/gsu_fast.lib --prefix sch_ --lower-ps 15 \
	    --out $(MODEL_CASE_DIR)/sch_optimistic_views/gsu_fast.lib
	@$(call expect_pass,$(call model_case,views),views_model_views)
	@$(call expect_fail,$(call model_case,slow_as_fast,MODEL_VIEWS=$(MODEL_CASE_DIR)/slow_as_fast_views),views_model_slow_as_fast)
	@$(call expect_fail,$(call model_case,no_spef,MODEL_SPEF=),views_model_no_spef)
	@$(call expect_fail,$(call model_case,sch_optimistic,MODEL_VIEWS=$(MODEL_CASE_DIR)/sch_optimistic_views),views_model_sch_optimistic)
	@echo "views-check-model-cases: the check failed on each bad input and passed on the views"
