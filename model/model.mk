MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 4
MODEL_NAMES := cbr_message cbr_pipeline

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_ROOT)/model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes fails like an error does
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	rm -f $@
	timeout 300 $< > $@.run 2>&1 || { grep -v 'states explored' $@.run | tail -60; exit 1; }
	grep -q 'No error found' $@.run
	grep -A2 'State Space Explored' $@.run | tail -1
	mv $@.run $@
