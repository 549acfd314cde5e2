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

# each mode's constraints in a session of their own
place-checks: $(PLACE_DEF)
	$(LAYOUT_ENV) CHECK_MODE=func $(PNR_RUN) flow/place_checks.tcl 2>&1 | tee $(BUILD)/place/place_checks.log
	$(LAYOUT_ENV) CHECK_MODE=shift SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) $(PNR_RUN) flow/place_checks.tcl 2>&1 \
		| tee $(BUILD)/place/place_checks_shift.log

# stages after placement: scan stitch, clock trees (the functional mode, then shift-mode hold),
# routing, GDS and the hand-off views
SHIFT_SDC := constraints/shift.sdc
CORNER_LIBS := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

STITCH_ODB := $(BUILD)/stitch/$(TOP).odb
CTS_ODB := $(BUILD)/cts/$(TOP).odb
SHIFT_ODB := $(BUILD)/shift/$(TOP).odb
ROUTE_ODB := $(BUILD)/route/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
VIEW_DIR := $(BUILD)/views
VIEWS := $(addprefix $(VIEW_DIR)/$(TOP),.lef .v _func.sdc _shift.sdc .spef _slow.lib _fast.lib)

.PHONY: stitch cts route final views clock-report route-pictures

stitch: $(STITCH_ODB)
cts: $(SHIFT_ODB)
route: $(FINAL_DEF)
final: $(FINAL_GDS)
views: $(VIEWS)

$(BUILD)/stitch/inputs.sha: FORCE | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(FUNC_SDC) $(LAYOUT_LIB) flow/settings.tcl flow/stitch.tcl,$(PNR_VERSION))

$(STITCH_ODB): $(BUILD)/stitch/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/stitch.tcl 2>&1 | tee $(BUILD)/stitch/stitch.log

$(BUILD)/cts/inputs.sha: FORCE | $(STITCH_ODB)
	$(call stamp,$(STITCH_ODB) $(FUNC_SDC) $(CORNER_LIBS) flow/settings.tcl flow/cts.tcl,$(PNR_VERSION))

$(CTS_ODB): $(BUILD)/cts/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

$(BUILD)/shift/inputs.sha: FORCE | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(SHIFT_SDC) $(CORNER_LIBS) flow/settings.tcl flow/shift_hold.tcl,$(PNR_VERSION))

$(SHIFT_ODB): $(BUILD)/shift/inputs.sha
	$(LAYOUT_ENV) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) $(PNR_RUN) flow/shift_hold.tcl 2>&1 \
		| tee $(BUILD)/shift/shift_hold.log

$(BUILD)/route/inputs.sha: FORCE | $(SHIFT_ODB)
	$(call stamp,$(SHIFT_ODB) $(FUNC_SDC) $(CORNER_LIBS) flow/settings.tcl flow/route.tcl,$(PNR_VERSION))

$(ROUTE_ODB) $(FINAL_DEF) &: $(BUILD)/route/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

# the routed layout timed in each mode at each corner, one session apiece
ROUTE_TIMING_DIR := $(BUILD)/route/timing
ROUTE_TIMING_LOGS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ROUTE_TIMING_DIR)/$(mode)_$(corner).log))

$(ROUTE_TIMING_DIR)/inputs.sha: FORCE | $(ROUTE_ODB)
	$(call stamp,$(ROUTE_ODB) $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_LIBS) flow/settings.tcl flow/constraint_checks.tcl flow/route_timing.tcl,$(PNR_VERSION))

$(ROUTE_TIMING_DIR)/%.log: $(ROUTE_TIMING_DIR)/inputs.sha
	$(LAYOUT_ENV) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) TIMING_MODE=$(firstword $(subst _, ,$*)) \
		TIMING_CORNER=$(lastword $(subst _, ,$*)) $(PNR_RUN) flow/route_timing.tcl 2>&1 | tee $@

# router and antenna violations of the routed layout and its timing in both modes; ROUTE_JUDGE
# narrows the verdict to one group (layout, func or shift), so that signoff/pending can list a miss
# of one group without hiding the others
ROUTE_JUDGE ?= all

.PHONY: route-check
route-check: $(FINAL_DEF) $(ROUTE_TIMING_LOGS)
	python3 scripts/route_check.py --judge $(ROUTE_JUDGE) $(BUILD)/route/route.log $(ROUTE_TIMING_LOGS)

$(BUILD)/final/inputs.sha: FORCE | $(FINAL_DEF)
	$(call stamp,$(FINAL_DEF) scripts/merge_gds.py,$(SRAM_MACROS))

$(FINAL_GDS): $(BUILD)/final/inputs.sha
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --out $@ --top $(TOP) --macros $(SRAM_MACROS) \
		2>&1 | tee $(BUILD)/final/merge_gds.log

# each corner's timing view comes from a session of its own
$(VIEW_DIR)/inputs.sha: FORCE | $(ROUTE_ODB)
	$(call stamp,$(ROUTE_ODB) $(FUNC_SDC) $(SHIFT_SDC) $(CORNER_LIBS) flow/settings.tcl flow/views.tcl,$(PNR_VERSION))

$(VIEWS) &: $(VIEW_DIR)/inputs.sha
	$(LAYOUT_ENV) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views.log
	$(LAYOUT_ENV) VIEW_CORNER=slow $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views_slow.log
	$(LAYOUT_ENV) VIEW_CORNER=fast $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views_fast.log
	$(LAYOUT_ENV) VIEW_MODE=shift $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views_shift.log

# each view read back as its user reads it: the abstract and timing views by the router and the
# timing analyser, the netlist with its parasitics and each mode's constraints, the GDS by KLayout
.PHONY: views-check
views-check: $(VIEWS) $(FINAL_GDS)
	VIEW_DIR=$(abspath $(VIEW_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) VIEW_PART=abstract \
		openroad -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(VIEW_DIR)/readback_abstract.log
	VIEW_DIR=$(abspath $(VIEW_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) VIEW_PART=netlist VIEW_MODE=func \
		openroad -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(VIEW_DIR)/readback_func.log
	VIEW_DIR=$(abspath $(VIEW_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) VIEW_PART=netlist VIEW_MODE=shift \
		openroad -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(VIEW_DIR)/readback_shift.log
	$(GDS_PYTHON) scripts/views_gds.py $(FINAL_GDS) $(VIEW_DIR)/$(TOP).lef 2>&1 | tee $(VIEW_DIR)/readback_gds.log
	python3 scripts/views_corners.py $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_DIR)/$(TOP)_fast.lib 2>&1 | tee $(VIEW_DIR)/readback_corners.log

# skew, insertion delay and macro offset of the routed trees, one corner a session
clock-report: $(ROUTE_ODB)
	$(LAYOUT_ENV) CLOCK_DB=$(abspath $(ROUTE_ODB)) CLOCK_CORNER=slow $(PNR_RUN) scripts/clock_report.tcl \
		2>&1 | tee $(BUILD)/route/clock_report_slow.log
	$(LAYOUT_ENV) CLOCK_DB=$(abspath $(ROUTE_ODB)) CLOCK_CORNER=fast $(PNR_RUN) scripts/clock_report.tcl \
		2>&1 | tee $(BUILD)/route/clock_report_fast.log

route-pictures: $(FINAL_DEF)
	$(LAYOUT_ENV) PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_DIR=$(abspath $(BUILD)/final/pictures) \
		$(PICTURE_RUN) scripts/layout_picture.tcl 2>&1 | tee $(BUILD)/final/pictures.log

# the README's small copies of the layout picture and the congestion map
.PHONY: readme-pictures
readme-pictures: route-pictures
	convert $(BUILD)/final/pictures/placement.png -resize 480x -colors 256 PNG8:runs/pictures/routed.png
	convert $(BUILD)/final/pictures/congestion.png -resize 480x -colors 256 PNG8:runs/pictures/routed_congestion.png
