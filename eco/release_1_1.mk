# Release 1.1's functional ECO on release 1.0's routed database. The release 1.2 layout
# replaced it; this fragment is kept out of the build and runs, included from the Makefile,
# at commit 88cf242.

# The release 1.1 source is release 1.0's with eco/release_1_1.patch applied, in a copy.
# The ECO logic is synthesized alone and copied into release 1.0's routed database, whose
# folder stays as it is. The whole patched source is synthesized too, as the reference
# for the ECO's netlist.
ECO_DIR = $(BUILD)/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/release_1_1.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LOGIC = $(ECO_DIR)/logic/bank_patch.v $(ECO_DIR)/logic/csr_patch.v $(ECO_DIR)/logic/dir_patch.v

# The patched source, the ECO logic and release 1.1's register names are hashed after they
# are made, so a change of the patch that leaves the RTL as it was, or a synthesis that
# writes the same netlist again, redoes nothing after it.
eco1_source_inputs = $(ECO_PATCH) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.txt tb/*.sh tb/models/*.v tb/gate/*.sv))
eco1_synth_inputs = $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl
eco1_logic_inputs = eco/bank_patch.sv eco/csr_patch.sv eco/dir_patch.sv constraints/eco_patch.sdc tools/eco_synth.tcl
eco1_layout_inputs = flow/eco_functional.tcl flow/clock_slew.tcl flow/drv_check.tcl flow/settings.tcl tools/extract.tcl $(SDC_FILES) $(ECO_LOGIC) \
    $(ECO_DIR)/synth/registers.txt

.PHONY: eco1 eco1-source eco1-synth check-route-eco1 measure-eco1

eco1: $(ECO_DIR)/final.gds
eco1-source: $(ECO_SRC)/applied
eco1-synth: $(ECO_DIR)/synth/cbr_slice.v

$(ECO_SRC)/applied: $(BUILD)/stamps/eco1_source.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(BUILD)/stamps/eco1_synth.sha256: | $(ECO_SRC)/applied
$(BUILD)/stamps/eco1_layout.sha256: | $(ECO_LOGIC) $(ECO_DIR)/synth/cbr_slice.v

$(ECO_DIR)/synth/registers.txt: $(ECO_DIR)/synth/cbr_slice.v ;

$(ECO_DIR)/synth/cbr_slice.v: $(BUILD)/stamps/eco1_synth.sha256
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) constraints/cbr_slice_func.sdc $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(ECO_DIR)/logic/%.v: $(BUILD)/stamps/eco1_logic.sha256
	@mkdir -p $(@D)
	$(ECO_SYNTH_RUN) $@ $* constraints/eco_patch.sdc eco/$*.sv > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

ECO_ENV = FLOW_BUILD=$(ECO_DIR) SYNTH_NETLIST=$(ECO_DIR)/synth/cbr_slice.v ECO_START=$(FLOW_DIR)/final.odb \
    ECO_BANK_PATCH=$(ECO_DIR)/logic/bank_patch.v ECO_CSR_PATCH=$(ECO_DIR)/logic/csr_patch.v \
    ECO_DIR_PATCH=$(ECO_DIR)/logic/dir_patch.v \
    ECO_REGISTERS=$(ECO_DIR)/synth/registers.txt

$(ECO_DIR)/final.gds: $(FLOW_DIR)/final.gds $(BUILD)/stamps/eco1_layout.sha256
	$(ECO_ENV) $(PNR_RUN) flow/eco_functional.tcl > $(ECO_DIR)/functional_eco.log 2>&1 || { tail -20 $(ECO_DIR)/functional_eco.log; exit 1; }
	$(KLAYOUT) -zz -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@.new \
	    -r flow/gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	mv $@.new $@
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$(ECO_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_DIR)/final_picture.log 2>&1

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.gds ;

check-route-eco1: $(ECO_DIR)/final.gds scripts/route_check.py
	python3 scripts/route_check.py $(ECO_DIR) signoff/pending

# release 1.1's checks on the ECO's layout: the gate-level checks of tools/checks.mk, run
# on the ECO's netlists against the patched source, with release 1.0's scan chains
ECO_CHECK_VARS = EQ_RTL_FILES="$(ECO_RTL_FILES)" EQ_DIR=$(ECO_DIR)/equivalence \
    CHECK_SYNTH_NETLIST=$(ECO_DIR)/synth/cbr_slice.v CHECK_STAGES=$(ECO_DIR)/synth/stages \
    LAYOUT_DB=$(ECO_DIR)/final.odb LAYOUT_NETLIST=$(ECO_DIR)/gate/layout.v GATE_DIR=$(ECO_DIR)/gate \
    FOUR_STATE_NETLIST=$(ECO_DIR)/gate/layout.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt

.PHONY: equivalence-eco1 scan-shift-eco1 gate-four-state-eco1

# The patched source's synthesis is proved against the patched source, and the ECO's
# netlist against that synthesis, register by register.
equivalence-eco1: $(ECO_DIR)/final.gds $(ECO_DIR)/synth/cbr_slice.v
	$(MAKE) --no-print-directory equivalence $(ECO_CHECK_VARS)

scan-shift-eco1: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECK_VARS)

gate-four-state-eco1: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory gate-four-state $(ECO_CHECK_VARS)

# release 1.1's hand-off views, written from the ECO's layout and read back as release 1.0's
.PHONY: views-eco1
views-eco1: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views VIEW_SRC=$(ECO_DIR) VIEW_DIR=$(ECO_DIR)/views

# own measurements on the ECO's layout, as on release 1.0's
measure-eco1: $(ECO_DIR)/final.gds scripts/clock_tree.tcl scripts/cell_mix.tcl scripts/layout_rules.py scripts/route_check.py scripts/gds_rules.py
	status=0; \
	python3 scripts/route_check.py $(ECO_DIR) signoff/pending || status=1; \
	for mode in func shift; do \
	    $(MEASURE_ENV) MEASURE_DEF=$(ECO_DIR)/final.def MEASURE_MODE=$$mode \
	        $(OPENROAD) -exit -no_splash scripts/clock_tree.tcl > $(ECO_DIR)/measure_clock_$$mode.log 2>&1 || status=1; \
	    grep -E "^(clock|FAIL)" $(ECO_DIR)/measure_clock_$$mode.log; \
	done; \
	$(MEASURE_ENV) MEASURE_DEF=$(ECO_DIR)/final.def \
	    $(OPENROAD) -exit -no_splash scripts/cell_mix.tcl > $(ECO_DIR)/measure_cells.log 2>&1 || status=1; \
	grep -E "^(cells|FAIL)" $(ECO_DIR)/measure_cells.log; \
	python3 scripts/layout_rules.py $(ECO_DIR)/final.def || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/gds_rules.py $(ECO_DIR)/final.gds $(ECO_DIR)/final.def || status=1; \
	exit $$status
