# the floorplan target runs the scan swap and the power grid too
LAYOUT_ENV = BUILD_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(FUNC_SDC)) LIB_DIR=$(abspath $(LIB_DIR))
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit
LAYOUT_LIB := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

FLOORPLAN_ODB := $(BUILD)/floorplan/$(TOP).odb
SCAN_ODB := $(BUILD)/scan/$(TOP).odb
PDN_ODB := $(BUILD)/pdn/$(TOP).odb
PLACE_ODB := $(BUILD)/place/$(TOP).odb
PLACE_DEF := $(BUILD)/place/$(TOP).def

.PHONY: floorplan place layout-pictures check-floorplan place-checks

floorplan: $(PDN_ODB)
place: $(PLACE_DEF)

$(BUILD)/floorplan/inputs.sha: FORCE | $(SYNTH_NETLIST) $(LIB_OUTPUTS)
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_LIB) flow/settings.tcl flow/floorplan.tcl,$(PNR_VERSION))

$(FLOORPLAN_ODB): $(BUILD)/floorplan/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

$(BUILD)/scan/inputs.sha: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) flow/settings.tcl flow/scan_swap.tcl,$(PNR_VERSION))

$(SCAN_ODB): $(BUILD)/scan/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/scan/scan_swap.log

$(BUILD)/pdn/inputs.sha: FORCE | $(SCAN_ODB)
	$(call stamp,$(SCAN_ODB) flow/settings.tcl flow/pdn.tcl,$(PNR_VERSION))

$(PDN_ODB): $(BUILD)/pdn/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log

$(BUILD)/place/inputs.sha: FORCE | $(PDN_ODB)
	$(call stamp,$(PDN_ODB) $(FUNC_SDC) $(LAYOUT_LIB) flow/settings.tcl flow/place.tcl,$(PNR_VERSION))

$(PLACE_ODB) $(PLACE_DEF) &: $(BUILD)/place/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

layout-pictures: $(PLACE_DEF)
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(PLACE_DEF)) $(PICTURE_RUN) scripts/layout_picture.tcl \
		2>&1 | tee $(BUILD)/place/pictures.log

check-floorplan: $(PLACE_DEF)
	$(LAYOUT_ENV) CHECK_DEF=$(abspath $(PLACE_DEF)) $(PNR_RUN) scripts/check_floorplan.tcl \
		2>&1 | tee $(BUILD)/place/check_floorplan.log

place-checks: $(PLACE_DEF)
	$(LAYOUT_ENV) $(PNR_RUN) flow/place_checks.tcl 2>&1 | tee $(BUILD)/place/place_checks.log
