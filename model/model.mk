# Murphi models of the ordering protocol, checked with rumur

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_WORK := $(MODEL_ROOT)/build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_WORK)/$(name).c $(MODEL_WORK)/$(name).verifier)

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_WORK)/%.c: $(MODEL_ROOT)/model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_WORK)/%.verifier: $(MODEL_WORK)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A time-out or any error fails the target, and the trace is kept in the log.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_WORK)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_WORK)/$*.log 2>&1 || { tail -n 60 $(MODEL_WORK)/$*.log; echo "model $* failed"; exit 1; }
	grep -q "No error found" $(MODEL_WORK)/$*.log
	@grep -A1 "states, " $(MODEL_WORK)/$*.log | head -n 1
