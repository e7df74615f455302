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

.PHONY: all ci signoff early function sim

all: final

# testbench in the simulator, every run of tb/runs.txt
sim:
	sh tb/run.sh

# per-landing checks
ci: function place early check-floorplan check-route equivalence scan-shift gate-four-state

# coverage is held from the RTL freeze on
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early -j $(THREADS)

# full sign-off, outside CI
# Four jobs keep the whole run within this machine's memory at this size.
SIGNOFF_JOBS ?= 4
signoff: check-route measure clock-report equivalence scan-shift gate-four-state views
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

# the README's picture, from the routed layout
doc/layout.png: $(FLOW_DIR)/final.png
	convert $< -resize 560x -colors 16 $@
