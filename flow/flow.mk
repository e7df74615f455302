BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
OPENROAD ?= openroad

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES = constraints/cbr_slice.sdc constraints/cbr_slice_func.sdc constraints/cbr_slice_shift.sdc

# stage inputs
# A stage reruns when the content of one of its committed inputs changes, or when the stage
# before it was rebuilt. Each list is hashed into a stamp that is rewritten only on a change,
# so a fresh checkout or a touched file alone rebuilds nothing that is already there.
synth_inputs = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
floorplan_inputs = flow/floorplan.tcl flow/settings.tcl $(SDC_FILES)
pdn_inputs = flow/pdn.tcl flow/settings.tcl
scan_inputs = flow/scan.tcl flow/settings.tcl
place_inputs = flow/place.tcl flow/settings.tcl $(SDC_FILES)
cts_inputs = flow/cts.tcl flow/settings.tcl tools/clock_tree.tcl $(SDC_FILES)
route_inputs = flow/route.tcl flow/settings.tcl tools/extract.tcl $(SDC_FILES)
final_inputs = flow/final.tcl flow/gds.py flow/settings.tcl tools/extract.tcl $(SDC_FILES)
eco_inputs = flow/eco.tcl flow/settings.tcl tools/extract.tcl $(SDC_FILES)

.PHONY: synth floorplan pdn scan place cts route final eco picture check-floorplan check-route check-gds clock-report measure views views-faults FORCE

synth: $(SYNTH_DIR)/cbr_slice.v
floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.gds
eco: $(FLOW_DIR)/eco.odb

$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/cbr_slice.v: $(BUILD)/stamps/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) constraints/cbr_slice_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

LAYOUT_ENV = FLOW_BUILD=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/cbr_slice.v

$(FLOW_DIR)/floorplan.odb: $(SYNTH_DIR)/cbr_slice.v $(BUILD)/stamps/floorplan.sha256
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(BUILD)/stamps/pdn.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb $(BUILD)/stamps/scan.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan.odb $(BUILD)/stamps/place.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(BUILD)/stamps/cts.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb $(BUILD)/stamps/route.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

# The layout tool writes the final database, DEF and reports, and KLayout merges the
# cells' layouts into the GDS.
KLAYOUT ?= klayout
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/eco.odb $(BUILD)/stamps/final.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	$(KLAYOUT) -zz -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@.new \
	    -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	mv $@.new $@
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.gds ;

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(BUILD)/stamps/eco.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }

# own measurements
# OpenROAD reads the DEFs. The clock figures come from the tree before routing and from
# the final layout, at the slow corner, in each mode.
MEASURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/cbr_slice.v

clock-report: $(FLOW_DIR)/clock_report_slow.txt $(FLOW_DIR)/clock_report_fast.txt
$(FLOW_DIR)/clock_report_%.txt: $(FLOW_DIR)/final.gds scripts/clock_report.tcl flow/settings.tcl $(SDC_FILES)
	$(MEASURE_ENV) MEASURE_DEF=$(FLOW_DIR)/final.def MEASURE_CORNER=$* MEASURE_REPORT=$@.new \
	    $(OPENROAD) -exit -no_splash scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/clock_report_$*.log; exit 1; }
	mv $@.new $@

measure: $(FLOW_DIR)/final.gds scripts/clock_tree.tcl scripts/cell_mix.tcl scripts/layout_rules.py scripts/route_check.py scripts/gds_rules.py
	status=0; \
	python3 scripts/route_check.py $(FLOW_DIR) signoff/pending || status=1; \
	for def in cts final; do for mode in func shift; do \
	    $(MEASURE_ENV) MEASURE_DEF=$(FLOW_DIR)/$$def.def MEASURE_MODE=$$mode \
	        $(OPENROAD) -exit -no_splash scripts/clock_tree.tcl > $(FLOW_DIR)/measure_clock_$${def}_$$mode.log 2>&1 || status=1; \
	    grep -E "^(clock|FAIL)" $(FLOW_DIR)/measure_clock_$${def}_$$mode.log; \
	done; done; \
	$(MEASURE_ENV) MEASURE_DEF=$(FLOW_DIR)/final.def \
	    $(OPENROAD) -exit -no_splash scripts/cell_mix.tcl > $(FLOW_DIR)/measure_cells.log 2>&1 || status=1; \
	grep -E "^(cells|FAIL)" $(FLOW_DIR)/measure_cells.log; \
	python3 scripts/layout_rules.py $(FLOW_DIR)/final.def || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/gds_rules.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def || status=1; \
	exit $$status

# The picture is drawn by OpenROAD from the DEF, since it can't read the layout tool's database.
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The routed design has no router violation, no unrouted net and no negative slack that
# the open items do not list.
check-route: $(FLOW_DIR)/final.gds scripts/route_check.py
	python3 scripts/route_check.py $(FLOW_DIR) signoff/pending

# M4 end spacing and M7 width in the GDS, which the router does not see
check-gds: $(FLOW_DIR)/final.gds scripts/gds_rules.py
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/gds_rules.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def

check-floorplan: $(FLOW_DIR)/place.odb scripts/check_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FLOW_DIR)/place.def \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# hand-off views for chip integration
# Each corner's timing model and each mode's constraints are written in a session of their
# own. Every view is then read back by the reader that an integrator would use and compared
# with the facts of the routed database.
# VIEW_SRC names the routed layout: release 1.0's by default, and the ECO's for views-eco1.
VIEW_SRC = $(FLOW_DIR)
VIEW_DIR = $(BUILD)/views
VIEW_CHECK = $(VIEW_DIR)/check
VIEW_ENV = $(LAYOUT_ENV) FLOW_BUILD=$(VIEW_SRC) VIEW_DIR=$(VIEW_DIR)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FACTS=$(VIEW_CHECK)/layout.txt

VIEW_FILES = $(addprefix $(VIEW_DIR)/cbr_slice, .odb .gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)
views: $(VIEW_FILES) $(VIEW_CHECK)/abstract.ok $(VIEW_CHECK)/gds.ok $(VIEW_CHECK)/netlist_func.ok $(VIEW_CHECK)/netlist_shift.ok

$(VIEW_DIR)/cbr_slice_%.lib: $(VIEW_SRC)/final.gds flow/views.tcl flow/settings.tcl $(SDC_FILES)
	mkdir -p $(VIEW_CHECK)
	$(VIEW_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(VIEW_CHECK)/liberty_$*.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/liberty_$*.log; exit 1; }

$(VIEW_DIR)/cbr_slice_%.sdc: $(VIEW_SRC)/final.gds flow/views.tcl flow/settings.tcl $(SDC_FILES)
	mkdir -p $(VIEW_CHECK)
	$(VIEW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=slow VIEW_MODE=$* $(OPENROAD) -exit -no_splash flow/views.tcl > $(VIEW_CHECK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/sdc_$*.log; exit 1; }

# The slow corner's session also writes the whole-die abstract and the notch box.
$(VIEW_DIR)/cbr_slice.lef: $(VIEW_DIR)/cbr_slice_slow.lib scripts/lef_notch.py
	python3 scripts/lef_notch.py $(VIEW_CHECK)/cbr_slice_whole.lef $(VIEW_CHECK)/notch.txt $@

$(VIEW_DIR)/cbr_slice.odb: $(VIEW_SRC)/final.gds
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_SRC)/final.odb $@
	cp $(VIEW_SRC)/final.gds $(VIEW_DIR)/cbr_slice.gds
	cp $(VIEW_SRC)/final.v $(VIEW_DIR)/cbr_slice.v
	cp $(VIEW_SRC)/final.spef $(VIEW_DIR)/cbr_slice.spef

$(VIEW_DIR)/cbr_slice.gds $(VIEW_DIR)/cbr_slice.v $(VIEW_DIR)/cbr_slice.spef: $(VIEW_DIR)/cbr_slice.odb ;

# read-back checks
$(VIEW_CHECK)/layout.txt: $(VIEW_DIR)/cbr_slice.odb scripts/read_layout.tcl
	mkdir -p $(VIEW_CHECK)
	LAYOUT_DB=$< LAYOUT_FACTS=$@.new $(PNR_RUN) scripts/read_layout.tcl > $(VIEW_CHECK)/layout.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/layout.log; exit 1; }
	mv $@.new $@

$(VIEW_CHECK)/abstract.ok: $(VIEW_CHECK)/layout.txt $(VIEW_DIR)/cbr_slice.lef $(VIEW_DIR)/cbr_slice_slow.lib $(VIEW_DIR)/cbr_slice_fast.lib scripts/check_abstract.tcl
	rm -f $@
	$(CHECK_ENV) VIEW_LEF=$(VIEW_DIR)/cbr_slice.lef VIEW_LIBS="$(VIEW_DIR)/cbr_slice_slow.lib $(VIEW_DIR)/cbr_slice_fast.lib" \
	    $(OPENROAD) -exit -no_splash scripts/check_abstract.tcl > $(VIEW_CHECK)/abstract.log 2>&1 \
	    || { grep -E "FAIL|Error" $(VIEW_CHECK)/abstract.log; exit 1; }
	grep -E "^(abstract|cbr_slice|check_abstract)" $(VIEW_CHECK)/abstract.log
	grep -q "^check_abstract: abstract and timing models agree" $(VIEW_CHECK)/abstract.log && touch $@

$(VIEW_CHECK)/gds.ok: $(VIEW_CHECK)/layout.txt $(VIEW_DIR)/cbr_slice.gds scripts/check_gds.py
	rm -f $@
	python3 scripts/check_gds.py $(VIEW_DIR)/cbr_slice.gds $(VIEW_CHECK)/layout.txt
	touch $@

# The parasitics are read with the functional mode.
$(VIEW_CHECK)/netlist_func.ok: VIEW_SPEF_ENV = VIEW_SPEF=$(VIEW_DIR)/cbr_slice.spef
$(VIEW_CHECK)/netlist_%.ok: $(VIEW_CHECK)/layout.txt $(VIEW_DIR)/cbr_slice_%.sdc $(VIEW_DIR)/cbr_slice.v scripts/check_netlist.tcl scripts/compare_sdc.py
	rm -f $@
	$(CHECK_ENV) $(VIEW_SPEF_ENV) VIEW_NETLIST=$(VIEW_DIR)/cbr_slice.v VIEW_SDC=$(VIEW_DIR)/cbr_slice_$*.sdc SDC_READBACK=$(VIEW_CHECK)/$*_readback.sdc \
	    $(OPENROAD) -exit -no_splash scripts/check_netlist.tcl > $(VIEW_CHECK)/netlist_$*.log 2>&1 \
	    || { grep -E "FAIL|Error" $(VIEW_CHECK)/netlist_$*.log; exit 1; }
	grep -E "^(netlist|parasitics|constraints|check_netlist)" $(VIEW_CHECK)/netlist_$*.log
	python3 scripts/compare_sdc.py $(VIEW_CHECK)/$*_written.sdc $(VIEW_CHECK)/$*_readback.sdc
	touch $@

# Each read-back check must fail on a faulty copy of its view.
VIEW_FAULTS = $(VIEW_CHECK)/faults
views-faults: views scripts/view_faults.py
	python3 scripts/view_faults.py $(VIEW_DIR) $(VIEW_FAULTS)
	status=0; \
	expect_fail() { \
	    name=$$1; shift; \
	    if "$$@" > $(VIEW_FAULTS)/$$name.log 2>&1; then echo "missed: $$name passed"; status=1; \
	    else echo "caught: $$name"; grep -m3 -E "FAIL|Error" $(VIEW_FAULTS)/$$name.log | sed 's/^/    /'; fi; \
	}; \
	expect_fail short_odb env LAYOUT_DB=$(VIEW_FAULTS)/short.odb LAYOUT_FACTS=$(VIEW_FAULTS)/layout.txt $(PNR_RUN) scripts/read_layout.tcl; \
	expect_fail lef_no_clk env $(CHECK_ENV) VIEW_LEF=$(VIEW_FAULTS)/no_clk.lef VIEW_LIBS=$(VIEW_DIR)/cbr_slice_slow.lib \
	    $(OPENROAD) -exit -no_splash scripts/check_abstract.tcl; \
	expect_fail lef_notch_blocked env $(CHECK_ENV) VIEW_LEF=$(VIEW_FAULTS)/whole.lef VIEW_LIBS=$(VIEW_DIR)/cbr_slice_slow.lib \
	    $(OPENROAD) -exit -no_splash scripts/check_abstract.tcl; \
	expect_fail lib_scan_en_output env $(CHECK_ENV) VIEW_LEF=$(VIEW_DIR)/cbr_slice.lef VIEW_LIBS=$(VIEW_FAULTS)/scan_en_output.lib \
	    $(OPENROAD) -exit -no_splash scripts/check_abstract.tcl; \
	expect_fail gds_no_rst_n_label python3 scripts/check_gds.py $(VIEW_FAULTS)/no_rst_n_label.gds $(VIEW_CHECK)/layout.txt; \
	expect_fail spef_one_net_less env $(CHECK_ENV) VIEW_NETLIST=$(VIEW_DIR)/cbr_slice.v VIEW_SPEF=$(VIEW_FAULTS)/one_net_less.spef \
	    VIEW_SDC=$(VIEW_DIR)/cbr_slice_func.sdc SDC_READBACK=$(VIEW_FAULTS)/spef_readback.sdc \
	    $(OPENROAD) -exit -no_splash scripts/check_netlist.tcl; \
	expect_fail sdc_no_reset_false_path sh -c 'env $(CHECK_ENV) VIEW_NETLIST=$(VIEW_DIR)/cbr_slice.v \
	    VIEW_SDC=$(VIEW_FAULTS)/no_reset_false_path.sdc SDC_READBACK=$(VIEW_FAULTS)/sdc_readback.sdc \
	    $(OPENROAD) -exit -no_splash scripts/check_netlist.tcl \
	    && python3 scripts/compare_sdc.py $(VIEW_CHECK)/func_written.sdc $(VIEW_FAULTS)/sdc_readback.sdc'; \
	exit $$status
