# Murphi models of the half ownership protocol and the write pipeline

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= $(abspath $(CURDIR)/../build/protocol)
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := half_ownership write_pipeline

.PHONY: model $(MODELS)

model: $(MODELS)

# Unpacked states run about a third faster and still take well under 1 GB
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --pack-state off --deadlock-detection stuck --set-capacity 1000000000 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on an error and timeout gives 124, so either stops make
$(MODELS): %: $(BUILD)/%
	timeout $(TIME_LIMIT) stdbuf -oL $< | tee $(BUILD)/$@.log | grep -v 'thread [0-9]*:\|further liveness'
