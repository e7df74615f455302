# Commands of the tools that run the steps. The flow's make fragments use only these names.

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# synthesis: $(SYNTH_RUN) OUT_DIR SDC SOURCES..
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/synth.tcl

# ECO logic alone: $(ECO_SYNTH_RUN) NETLIST TOP SDC SOURCES..
ECO_SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/eco_synth.tcl

# layout: $(PNR_RUN) SCRIPT, with the stage's settings in the environment
PNR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit -no_splash -threads $(THREADS)

# simulation and equivalence
SIM_RUN = $(SIM) sim
EQ_RUN = $(EQ) --config

# the four tools are installed on the machine, not served by a registry
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQ); do \
	    command -v $$command >/dev/null || { echo "missing tool: $$command" >&2; exit 1; }; \
	done
