# ============================================================================
# model.mk
# Rumur model checks of the protocol models
# ============================================================================

MODELS        ?= $(sort $(wildcard formal/*.m))
MODEL_BUILD   := $(BUILD)/formal
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 0
MODEL_FLAGS   ?= --deadlock-detection stuttering

.PHONY: model

model: $(patsubst formal/%.m,$(MODEL_BUILD)/%.pass,$(MODELS))

# A verifier that finds an error, does not build or runs past the timeout
# leaves no pass file, so make stops with an error.
$(MODEL_BUILD)/%.pass: formal/%.m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	rumur $(or $(MODEL_FLAGS_$*),$(MODEL_FLAGS)) --threads $(MODEL_THREADS) \
	    --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: running, limit $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	    status=$$?; \
	    grep -E 'cover |states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	    if [ $$status -eq 124 ]; then \
	        echo "model $*: FAIL, timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	    elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	        grep -E -A2 'error trace for the error|Assertion failed|invariant .* failed|deadlock' \
	            $(MODEL_BUILD)/$*.log | head -20; \
	        echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	    fi
	@echo "model $*: pass"
	@touch $@
