# project build: bench, models, flow and sign-off
SHELL := /bin/bash
BUILD ?= build
CONFIG = signoff/cbr_slice.toml

include tools/tools.mk
include flow/flow.mk

# the gate-level checks read the routed database
LAYOUT_DB = $(FLOW_DIR)/final.odb
include tools/checks.mk
include model/model.mk

.PHONY: all ci signoff early function function-eco1 sim

all: place eco1

# testbench in the simulator, every run of tb/runs.txt
sim:
	sh tb/run.sh

# per-landing checks, release 1.0 and the ECO of release 1.1
ci: function place early check-floorplan check-route equivalence scan-shift gate-four-state \
    function-eco1 check-route-eco1 equivalence-eco1

# coverage is held from the RTL freeze on
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# release 1.1's testbench on its patched source
ECO_CONFIG = signoff/cbr_slice_eco1.toml
function-eco1: $(BUILD)/eco1/src/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function_eco1 -j $(THREADS)

early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early -j $(THREADS)

# full sign-off, outside CI
# Four jobs keep the whole run within this machine's memory at this size.
SIGNOFF_JOBS ?= 4
signoff: check-route measure clock-report equivalence scan-shift gate-four-state views \
    measure-eco1 equivalence-eco1 scan-shift-eco1 gate-four-state-eco1 views-eco1
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

# the README's picture, from the routed layout
doc/layout.png: $(BUILD)/eco1/final.png
	convert $< -resize 560x -colors 16 $@
