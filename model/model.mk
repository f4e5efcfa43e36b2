# ============================================================================
# model.mk: Murphi model checks of the L1 link and issue loop
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a copy of its model with some constants replaced.
MODEL_GOOD := l1_link_base l1_link_eco l1_link_eco3 l1_link_window8 l1_link_eco_window8 \
              issue_pipe_base issue_pipe_eco issue_pipe_eco3 issue_pipe_window8 \
              issue_pipe_eco_window8
MODEL_BAD  := l1_link_fullreset l1_link_earlycredit l1_link_onecredit \
              issue_pipe_readyreset issue_pipe_edge2credit issue_pipe_emptyload \
              issue_pipe_slotbusy issue_pipe_onecredit

SET_base        :=
SET_eco         := ECO_A=true
SET_eco3        := ECO_A=true CREDITS=3 CMAX=3
SET_window8     := HALVES=true
SET_eco_window8 := ECO_A=true HALVES=true
SET_fullreset   := BUG=1
SET_earlycredit := BUG=2
SET_onecredit   := ECO_A=true CREDITS=1
SET_readyreset  := BUG=1
SET_edge2credit := BUG=2
SET_emptyload   := BUG=3
SET_slotbusy    := BUG=4

.PHONY: model model-bad
.PRECIOUS: $(MODEL_OUT)/l1_link_%.m $(MODEL_OUT)/issue_pipe_%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin
model: $(MODEL_GOOD:%=$(MODEL_OUT)/%.pass)
model-bad: $(MODEL_BAD:%=$(MODEL_OUT)/%.caught)

# ----------------------------------------------------------------------------
# Generate, compile
# ----------------------------------------------------------------------------

# A replacement that matches no constant stops the build, so a run never
# checks an unchanged model by mistake.
define model_copy
	@mkdir -p $(MODEL_OUT)
	@cp $< $@.tmp
	@for pair in $(SET_$*); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name *: " $@.tmp || { echo "model: no constant $$name in $<"; exit 1; }; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $@.tmp; \
	done
	@mv $@.tmp $@
endef

$(MODEL_OUT)/l1_link_%.m: $(MODEL_SRC)/l1_link.m $(MAKEFILE_LIST)
	$(model_copy)

$(MODEL_OUT)/issue_pipe_%.m: $(MODEL_SRC)/issue_pipe.m $(MAKEFILE_LIST)
	$(model_copy)

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A time-out or a crash is a failure in both directions.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	@rm -f $@
	@( time timeout $(MODEL_LIMIT) ./$< ) > $(MODEL_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired|^real" $(MODEL_OUT)/$*.log; \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	    touch $@; echo "model $*: PASS"; \
	  else \
	    echo "model $*: FAIL (exit $$status, see $(MODEL_OUT)/$*.log)"; exit 1; \
	  fi

$(MODEL_OUT)/%.caught: $(MODEL_OUT)/%.bin
	@rm -f $@
	@( time timeout $(MODEL_LIMIT) ./$< ) > $(MODEL_OUT)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E -A2 "error trace for the error" $(MODEL_OUT)/$*.log; \
	  if [ $$status -eq 1 ] && grep -q "error trace for the error" $(MODEL_OUT)/$*.log; then \
	    touch $@; echo "model $*: planted fault caught"; \
	  else \
	    echo "model $*: planted fault NOT caught (exit $$status)"; exit 1; \
	  fi
