# ============================================================================
# eco.mk: patched copy, synthesis and proof of the ECO revision
# ============================================================================
# Included by the top Makefile, after tools/flow.mk.

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco_a_rtl eco_a_model eco_a_bench eco_b_rtl eco_b_model eco_b_bench

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_COPIED  := rtl tb model tests/cases design.json
ECO_INPUTS   = $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')) \
               $(wildcard $(addprefix eco/,$(addsuffix .patch,$(ECO_PATCHES)))) eco/eco.mk
ECO_STAMP   := $(ECO_DIR)/inputs.sha256
ECO_APPLIED := $(ECO_DIR)/applied.txt

.PHONY: eco-src eco-synth eco-equiv eco-force eco-pool eco-patch eco-patch-check

eco-src: $(ECO_APPLIED)

# One sum over the names and contents of every input, rewritten only when it
# changes, so that an added, removed or edited file all redo the copy.
$(ECO_STAMP): eco-force
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_INPUTS) | cmp -s - $@ || sha256sum $(ECO_INPUTS) > $@

# A patch that is not written yet is skipped. One that exists must apply
# exactly, with no fuzz and no reversed hunk.
$(ECO_APPLIED): $(ECO_STAMP)
	rm -rf $(ECO_SRC) $@ $@.part
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	set -e; \
	for name in $(ECO_PATCHES); do \
	  if [ -f eco/$$name.patch ]; then \
	    echo "applying eco/$$name.patch"; \
	    patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      -i $(CURDIR)/eco/$$name.patch < /dev/null; \
	    echo $$name >> $@.part; \
	  fi; \
	done; \
	touch $@.part; \
	mv $@.part $@

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------
# Both reuse the base rules of the tool include with the synthesis folder,
# stamps, RTL list and proof folder moved to the ECO revision, so that the
# settings are the base's own.

ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/gsu.v
ECO_EQUIV_DIR     := $(realpath $(dir $(ECO_DIR)))/$(notdir $(ECO_DIR))/equiv
ECO_RTL_FILES     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

ECO_FLOW := $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR)/synth STAMP_DIR=$(ECO_DIR)/stamps \
            RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_EQUIV_DIR)

eco-synth: $(ECO_SYNTH_NETLIST)

# The nested run keeps the stamps of the synthesis inputs, so it is asked
# every time and rewrites the netlist only when one of them changed. Inside
# that run the base rule itself builds this file.
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
$(ECO_SYNTH_NETLIST): $(ECO_APPLIED) eco-force
	$(ECO_FLOW) $@
endif

# The netlist to prove has no default, because the base default is the
# base revision's placed netlist.
ECO_EQUIV_NETLIST := $(if $(filter file undefined,$(origin EQUIV_NETLIST)),,$(EQUIV_NETLIST))

eco-equiv: $(ECO_APPLIED)
	@test -n "$(ECO_EQUIV_NETLIST)" || { echo "eco-equiv: give EQUIV_NETLIST, the netlist of the ECO revision" >&2; exit 1; }
	$(ECO_FLOW) EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) equiv

# ----------------------------------------------------------------------------
# Synthesis on the spare kinds
# ----------------------------------------------------------------------------
# A change made in metal alone takes the spare cells that the base holds, all
# RVT. The ECO revision, or one patch module (ECO_PATCH_TOP in
# ECO_PATCH_FILES), is synthesized with these kinds alone.

ECO_SPARE_CELLS := $(addsuffix _ASAP7_75t_R,INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 \
                     AOI22x1 OAI22x1 XOR2x1 BUFx2 BUFx4 HB2xp67 SDFHx1)
ECO_POOL_DIR    := $(ECO_DIR)/pool
ECO_PATCH_TOP   ?= eco_a_gate
ECO_PATCH_FILES ?= eco/$(ECO_PATCH_TOP).sv

ECO_POOL = $(ECO_FLOW) POOL_DIR=$(ECO_POOL_DIR) POOL_CELLS="$(ECO_SPARE_CELLS)"

eco-pool: $(ECO_POOL_DIR)/gsu.v
eco-patch: $(ECO_POOL_DIR)/$(ECO_PATCH_TOP).v

# As for eco-synth, the nested run decides by its own stamps.
ifneq ($(POOL_DIR),$(ECO_POOL_DIR))
$(ECO_POOL_DIR)/gsu.v: $(ECO_APPLIED) eco-force
	$(ECO_POOL) $@

$(ECO_POOL_DIR)/$(ECO_PATCH_TOP).v: eco-force
	$(ECO_POOL) POOL_TOP=$(ECO_PATCH_TOP) POOL_FILES="$(ECO_PATCH_FILES)" $@
endif

# Every input value of a patch netlist against the formula of its testbench,
# with the kit's cell models
ECO_PATCH_CHECK := $(ECO_POOL_DIR)/check/$(ECO_PATCH_TOP)
ECO_CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,\
                     $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)

eco-patch-check: $(ECO_POOL_DIR)/$(ECO_PATCH_TOP).v
	mkdir -p $(ECO_PATCH_CHECK)
	printf '%s\n' $(abspath $(ECO_CELL_MODELS) $< eco/$(ECO_PATCH_TOP)_tb.sv) > $(ECO_PATCH_CHECK)/files.f
	cd $(ECO_PATCH_CHECK) && $(X_SIM) $(X_SIM_FILES) files.f $(X_SIM_TOP) $(ECO_PATCH_TOP)_tb
