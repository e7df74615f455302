# gate-level checks
# Every netlist comes from a variable, so a check reruns on any other netlist, as in
# make scan-shift SCAN_NETLIST=FILE.

.PHONY: equivalence equivalence-synth equivalence-layout layout-netlist scan-shift gate-four-state check-faults

CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 600
GATE_DIR ?= $(BUILD)/gate
CHECK_SYNTH_NETLIST ?= $(SYNTH_DIR)/cbr_slice.v
CHECK_STAGES ?= $(SYNTH_DIR)/stages
LAYOUT_DB ?= $(FLOW_DIR)/place.odb
LAYOUT_NETLIST ?= $(GATE_DIR)/layout.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

# slow-corner libraries, as synthesis reads them
comma = ,
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_LIBERTY = $(realpath \
    $(foreach vt,LVT SLVT,$(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2201*.lib* \
        $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz))) \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/fakeram_256x64.lib $(CHECK_LIB_DIR)/fakeregfile_128x64.lib)
CHECK_LIBERTY_LIST = $(subst ' ','$(comma) ',$(patsubst %,'%',$(CHECK_LIBERTY)))

# layout netlist
# The layout tool reads its own database. Taps, fill and decaps are left out.
layout-netlist: $(LAYOUT_NETLIST)

$(LAYOUT_NETLIST): $(LAYOUT_DB) scripts/write_layout_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_NETLIST=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/write_layout_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; rm -f $@; exit 1; }

# equivalence
# The source is proved against the synthesized netlist, and that netlist against the layout
# netlist, whose registers keep the names of synthesis.
EQ_DIR ?= $(BUILD)/equivalence
EQ_REFERENCE = $(EQ_DIR)/reference/cbr_slice.v
EQ_SYNTH_NETLIST ?= $(CHECK_SYNTH_NETLIST)
EQ_LAYOUT_NETLIST ?= $(LAYOUT_NETLIST)
EQ_BUDGET_S ?= 900

# The synthesis job takes an x of the reference as don't-care, so the x that the source
# holds are listed in EQ_UNKNOWNS, and a reference with any other stops the check.
EQ_UNKNOWNS ?= tools/equivalence_x.txt
EQ_RTL_FILES ?= $(RTL_FILES)

$(EQ_REFERENCE): $(EQ_RTL_FILES) tools/checks.mk $(EQ_UNKNOWNS)
	@mkdir -p $(@D)
	@echo "equivalence: reference from the source, log in $(@D)/ref.log"
	@$(SYNTH) ref --top cbr_slice $(addprefix --lib ,$(CHECK_LIBERTY)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(EQ_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; rm -f $@; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case) " $(@D)/findings.txt | sort > $(@D)/unknowns.txt; \
	if ! diff $(EQ_UNKNOWNS) $(@D)/unknowns.txt > $(@D)/unknowns.diff; then \
	    cat $(@D)/unknowns.diff; rm -f $@; \
	    echo "equivalence: the reference holds other x than $(EQ_UNKNOWNS) lists" | tee -a $(@D)/unknowns.diff >&2; exit 1; \
	fi

# $(call equivalence_inputs,NAME,NETLIST)
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each
# job runs in the real path of its folder with the inputs in in/. The chain ends on scan_out
# are not in the source, so the port leaves every design, and scan is held off.
define equivalence_inputs
	@test -s $(2) || { echo "equivalence $(1): no netlist $(2)" >&2; exit 1; }
	@rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
	@python3 scripts/drop_outputs.py $(2) $(EQ_DIR)/$(1)/in/netlist.v scan_out
endef

# $(call equivalence_run,NAME,JOB)
define equivalence_run
	@sed -e "s|@LIBERTY@|$(CHECK_LIBERTY_LIST)|" -e "s|@HINTS@|$(realpath $(CHECK_STAGES))|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" -e "s|@THREADS@|$(CHECK_THREADS)|" $(2) > $(EQ_DIR)/$(1)/job.yaml
	@echo "equivalence $(1): job in $(EQ_DIR)/$(1)"
	@cd "$$(realpath $(EQ_DIR)/$(1))" && { start=$$(date +%s); \
	    timeout $$(( $(EQ_BUDGET_S) + 300 )) $(EQ_RUN) job.yaml > run.log 2>&1; status=$$?; \
	    echo "equivalence $(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    grep -h "Verdict:" run.log; \
	    if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" run.log; then \
	        tail -n 12 run.log; echo "equivalence $(1): FAIL, eqcheck exit $$status" >&2; exit 1; \
	    fi; }
	@echo "equivalence $(1): pass"
endef

equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(EQ_REFERENCE) $(EQ_SYNTH_NETLIST)
	@test -d $(CHECK_STAGES) || { echo "equivalence synth: no stages folder $(CHECK_STAGES)" >&2; exit 1; }
	$(call equivalence_inputs,synth,$(EQ_SYNTH_NETLIST))
	@cp $(EQ_REFERENCE) $(EQ_DIR)/synth/in/reference.v
	@cp $(EQ_REFERENCE).boxes $(EQ_DIR)/synth/in/reference.v.boxes
	@echo "equivalence synth: $(EQ_SYNTH_NETLIST) against the source"
	$(call equivalence_run,synth,tools/equivalence.yaml)

equivalence-layout: $(EQ_SYNTH_NETLIST) $(EQ_LAYOUT_NETLIST)
	$(call equivalence_inputs,layout,$(EQ_LAYOUT_NETLIST))
	@test -s $(EQ_SYNTH_NETLIST) || { echo "equivalence layout: no netlist $(EQ_SYNTH_NETLIST)" >&2; exit 1; }
	@python3 scripts/drop_outputs.py $(EQ_SYNTH_NETLIST) $(EQ_DIR)/layout/in/golden.v scan_out
	@echo "equivalence layout: $(EQ_LAYOUT_NETLIST) against $(EQ_SYNTH_NETLIST)"
	$(call equivalence_run,layout,tools/equivalence_layout.yaml)

# gate-level simulation
# The kit models RVT cells alone, and scripts/cell_models.py writes them under every
# threshold voltage. The netlists run from X without delays or timing checks.
CELL_MODELS ?= $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODELS ?= $(sort $(wildcard tb/models/*.v))
GATE_SEED ?= 1
GATE_SIM = timeout $(CHECK_TIMEOUT_S) $(SIM_RUN) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed $(GATE_SEED)

$(GATE_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@ $(CELL_MODELS)

# $(call gate_sim,FOLDER,TOP,NETLIST,PLUSARGS,RESULT)
define gate_sim
	@mkdir -p $(1)
	@printf '%s\n' $(GATE_DIR)/cells.v $(MACRO_MODELS) $(3) tb/gate/$(2).sv > $(1)/files.f
	@echo "$(2): $(3), log in $(1)/sim.log"
	@$(GATE_SIM) -f $(1)/files.f --top $(2) $(4) > $(1)/sim.log 2>&1; status=$$?; \
	grep -E "^(chain|reset|unknown|first)|$(5) (PASS|FAIL)" $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^$(5) PASS" $(1)/sim.log; then \
	    grep -q "$(5) FAIL" $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	    echo "$(2): FAIL, simulator exit $$status" >&2; exit 1; \
	fi
endef

SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_SHIFT_DIR ?= $(GATE_DIR)/scan_shift

scan-shift: $(GATE_DIR)/cells.v $(SCAN_NETLIST) $(SCAN_CHAINS) tb/gate/scan_shift_tb.sv scripts/chain_lengths.py
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 scripts/chain_lengths.py $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)/chain_lengths.hex
	$(call gate_sim,$(SCAN_SHIFT_DIR),scan_shift_tb,$(SCAN_NETLIST),+chain_lengths=$(SCAN_SHIFT_DIR)/chain_lengths.hex,SCAN SHIFT)

FOUR_STATE_NETLIST ?= $(CHECK_SYNTH_NETLIST)
FOUR_STATE_DIR ?= $(GATE_DIR)/four_state
FOUR_STATE_ARGS ?=

gate-four-state: $(GATE_DIR)/cells.v $(FOUR_STATE_NETLIST) tb/gate/four_state_tb.sv
	$(call gate_sim,$(FOUR_STATE_DIR),four_state_tb,$(FOUR_STATE_NETLIST),$(FOUR_STATE_ARGS),GATE FOUR-STATE)

# faults
# Each check runs once more on a faulty input and has to fail on it, for the fault's reason.
FAULT_DIR ?= $(BUILD)/faults
FAULT_CELL ?= AND2x2_ASAP7_75t_L
FAULT_CELL_NEW ?= OR2x2_ASAP7_75t_L

# $(call expect_failure,TARGET,VARIABLES,LOG,LINE)
define expect_failure
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2); then echo "check-faults: $(1) passed on a faulty input" >&2; exit 1; fi
	@grep -q "$(4)" $(3) || { echo "check-faults: $(1) failed, but not on the fault" >&2; exit 1; }
	@echo "check-faults: $(1) failed on the fault"
endef

check-faults: $(CHECK_SYNTH_NETLIST) $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	gate=$$(grep -m 1 -o "^ *$(FAULT_CELL) [^ ]*" $(CHECK_SYNTH_NETLIST) | awk '{print $$2}'); \
	echo "$$gate" > $(FAULT_DIR)/gate.txt; \
	python3 scripts/netlist_fault.py cell $(CHECK_SYNTH_NETLIST) $(FAULT_DIR)/synth_gate.v "$$gate" $(FAULT_CELL_NEW) && \
	python3 scripts/netlist_fault.py cell $(LAYOUT_NETLIST) $(FAULT_DIR)/layout_gate.v "$$gate" $(FAULT_CELL_NEW)
	first=$$(awk '$$1 == 3 {name[n++] = $$2} END {print name[int(n / 2)]}' $(SCAN_CHAINS)); \
	second=$$(awk '$$1 == 4 {name[n++] = $$2} END {print name[int(n / 2)]}' $(SCAN_CHAINS)); \
	python3 scripts/netlist_fault.py swap $(LAYOUT_NETLIST) $(FAULT_DIR)/layout_scan.v "$$first" "$$second" SI
	gates=$$(grep -o "^ *ICG[^ ]* [^ ]*_clone1 " $(LAYOUT_NETLIST) | awk 'NR <= 2 {print $$2}'); \
	python3 scripts/netlist_fault.py swap $(LAYOUT_NETLIST) $(FAULT_DIR)/layout_clone.v $$gates ENA
	tail -n +2 $(EQ_UNKNOWNS) > $(FAULT_DIR)/unknowns.txt
	$(call expect_failure,$(FAULT_DIR)/unknowns/reference/cbr_slice.v,EQ_DIR=$(FAULT_DIR)/unknowns EQ_UNKNOWNS=$(FAULT_DIR)/unknowns.txt,$(FAULT_DIR)/unknowns/reference/unknowns.diff,holds other x)
	$(call expect_failure,equivalence-synth,EQ_DIR=$(FAULT_DIR)/equivalence EQ_SYNTH_NETLIST=$(FAULT_DIR)/synth_gate.v,$(FAULT_DIR)/equivalence/synth/run.log,Verdict: NOT-EQUIVALENT (exit 1))
	$(call expect_failure,equivalence-layout,EQ_DIR=$(FAULT_DIR)/equivalence EQ_LAYOUT_NETLIST=$(FAULT_DIR)/layout_gate.v,$(FAULT_DIR)/equivalence/layout/run.log,suspect: $$(cat $(FAULT_DIR)/gate.txt) )
	$(call expect_failure,equivalence-layout,EQ_DIR=$(FAULT_DIR)/clone EQ_LAYOUT_NETLIST=$(FAULT_DIR)/layout_clone.v,$(FAULT_DIR)/clone/layout/run.log,Verdict: NOT-EQUIVALENT (exit 1))
	$(call expect_failure,scan-shift,SCAN_NETLIST=$(FAULT_DIR)/layout_scan.v SCAN_SHIFT_DIR=$(FAULT_DIR)/scan_shift,$(FAULT_DIR)/scan_shift/sim.log,SCAN SHIFT FAIL)
	$(call expect_failure,gate-four-state,FOUR_STATE_ARGS=+reset_ns=5 FOUR_STATE_DIR=$(FAULT_DIR)/four_state,$(FAULT_DIR)/four_state/sim.log,GATE FOUR-STATE FAIL)
