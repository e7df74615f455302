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

.PHONY: synth floorplan pdn scan place picture check-floorplan FORCE

synth: $(SYNTH_DIR)/cbr_slice.v
floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb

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

# The picture is drawn by OpenROAD from the DEF, since it can't read the layout tool's database.
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

check-floorplan: $(FLOW_DIR)/place.odb scripts/check_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(FLOW_DIR)/place.def \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
