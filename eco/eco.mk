# Release 1.3: a functional change made as an ECO on release 1.2's routed database.
# Release 1.2's sources stay as they are; the changed RTL, model, case files and testbench stand as
# patches in eco/, applied here to a copy of the tree under build/eco/src.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/cases.patch eco/tb.patch)
ECO_TREE := Makefile design.json constraints flow model rtl scripts tb tests tools

.PHONY: eco-src
eco-src:
	@mkdir -p $(ECO_SRC)
	rsync -a --delete --exclude __pycache__ --exclude build $(ECO_TREE) $(ECO_SRC)/
	@set -e; for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch; \
	done

# the patched RTL's synthesis, by the copy's own make, which equivalence compares the ECO with
ECO_WORK := $(abspath $(ECO_DIR)/work)
ECO_SYNTH := $(ECO_WORK)/synth/$(TOP).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): eco-src
	$(MAKE) -C $(ECO_SRC) synth BUILD=$(ECO_WORK)

# the delta: synthesized alone, then listed as cells for the layout script
ECO_DELTA_DIR := $(ECO_DIR)/delta
ECO_DELTA := $(ECO_DELTA_DIR)/delta.tcl

$(ECO_DELTA_DIR)/inputs.sha: FORCE | $(LIB_OUTPUTS)
	$(call stamp,eco/jd_eco_delta.v eco/jd_eco_delta.sdc eco/delta_netlist.py tools/synth_delta.tcl $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/dont_use.txt,$(SYNTH_VERSION))

$(ECO_DELTA): $(ECO_DELTA_DIR)/inputs.sha $(ECO_SYNTH)
	$(call synthesize_delta,eco/jd_eco_delta.v,jd_eco_delta,eco/jd_eco_delta.sdc,$(LIB_DIR),$(ECO_DELTA_DIR)) 2>&1 | tee $(ECO_DELTA_DIR)/synth.log
	python3 eco/delta_netlist.py $(ECO_DELTA_DIR)/jd_eco_delta.v $(ECO_SYNTH) $@

# the ECO on release 1.2's routed database: edit, place, clock, scan and incremental route
ECO_OUT := $(ECO_DIR)/layout
ECO_ROUTE_ODB := $(ECO_OUT)/route/$(TOP).odb
ECO_DEF := $(ECO_OUT)/final/$(TOP).def

.PHONY: eco
eco: $(ECO_DEF)

$(ECO_OUT)/inputs.sha: FORCE | $(ROUTE_ODB) $(ECO_DELTA)
	@mkdir -p $(ECO_OUT)
	$(call stamp,$(FINAL_DEF) $(ECO_DELTA) eco/eco_layout.tcl eco/eco_settings.tcl flow/settings.tcl $(CORNER_LIBS),$(PNR_VERSION))

$(ECO_ROUTE_ODB) $(ECO_DEF) &: $(ECO_OUT)/inputs.sha
	$(LAYOUT_ENV) ECO_OUT=$(abspath $(ECO_OUT)) ECO_START_DB=$(abspath $(ROUTE_ODB)) ECO_DELTA=$(abspath $(ECO_DELTA)) \
		$(PNR_RUN) eco/eco_layout.tcl 2>&1 | tee $(ECO_OUT)/eco.log

# GDS, hand-off views and clock report of the ECO's layout, by the flow's own scripts on its folder
ECO_GDS := $(ECO_OUT)/final/$(TOP).gds
ECO_VIEW_DIR := $(ECO_OUT)/views
ECO_VIEWS := $(addprefix $(ECO_VIEW_DIR)/$(TOP),.lef .v _func.sdc _shift.sdc .spef _slow.lib _fast.lib)
ECO_LAYOUT_ENV = BUILD_DIR=$(abspath $(ECO_OUT)) NETLIST=$(ECO_SYNTH) SDC_FILE=$(abspath $(FUNC_SDC)) LIB_DIR=$(abspath $(LIB_DIR))

.PHONY: eco-final eco-views eco-clock-report
eco-final: $(ECO_GDS)
eco-views: $(ECO_VIEWS)

$(ECO_GDS): $(ECO_DEF)
	$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_DEF) --out $@ --top $(TOP) --macros $(SRAM_MACROS) \
		2>&1 | tee $(ECO_OUT)/final/merge_gds.log

$(ECO_VIEWS) &: $(ECO_ROUTE_ODB)
	@mkdir -p $(ECO_VIEW_DIR)
	$(ECO_LAYOUT_ENV) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_VIEW_DIR)/views.log
	$(ECO_LAYOUT_ENV) VIEW_CORNER=slow $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_VIEW_DIR)/views_slow.log
	$(ECO_LAYOUT_ENV) VIEW_CORNER=fast $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_VIEW_DIR)/views_fast.log
	$(ECO_LAYOUT_ENV) VIEW_MODE=shift $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_VIEW_DIR)/views_shift.log

eco-clock-report: $(ECO_ROUTE_ODB)
	$(ECO_LAYOUT_ENV) CLOCK_DB=$(abspath $(ECO_ROUTE_ODB)) CLOCK_CORNER=slow $(PNR_RUN) scripts/clock_report.tcl \
		2>&1 | tee $(ECO_OUT)/route/clock_report_slow.log
	$(ECO_LAYOUT_ENV) CLOCK_DB=$(abspath $(ECO_ROUTE_ODB)) CLOCK_CORNER=fast $(PNR_RUN) scripts/clock_report.tcl \
		2>&1 | tee $(ECO_OUT)/route/clock_report_fast.log

# design description of the patched copy, for its sign-off configuration
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-design
eco-design: eco-src
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DESIGN)

# the project's own checks on the patched copy, each by the copy's make in a build folder of its
# own (make eco-check-throughput-12 WORKLOAD_CASE=clipped, for example)
.PHONY: eco-check-%
eco-check-%: eco-src
	$(MAKE) -C $(ECO_SRC) $* BUILD=$(ECO_WORK)

# the ECO's routed netlist against the patched RTL, through the patched RTL's synthesis. The ECO's
# netlist is release 1.2's synthesis with the delta, and the patched RTL's synthesis keeps one
# redundant register (u_solver.u_chol.u_rows.g_slow.scale_next_im[4]) that release 1.2's removed,
# so the second step pairs registers by behaviour
.PHONY: eco-equiv
eco-equiv: $(ECO_VIEWS) $(ECO_SYNTH)
	EQUIV_LAYOUT_REGISTERS=free $(call prove_layout_equal,$(ECO_DIR)/equiv,$(ECO_WORK)/synth/files.f,$(ECO_SYNTH),$(ECO_WORK)/synth/stages,$(ECO_VIEW_DIR)/$(TOP).v,$(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS))

# shift through every chain of the ECO's routed netlist, with the lengths that its trace gives
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_VIEWS)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v SCAN_CHAINS=$(ECO_OUT)/stitch/chains.txt \
		SCAN_DIR=$(ECO_DIR)/scan_shift

# the cell list on the ECO's netlist, DEF and GDS
.PHONY: eco-audit
eco-audit: $(ECO_VIEWS) $(ECO_GDS) $(LIB_DIR)/approved_cells.txt
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(ECO_VIEW_DIR)/$(TOP).v | tee $(ECO_OUT)/final/audit_netlist.log
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(ECO_DEF) | tee $(ECO_OUT)/final/audit_def.log
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(ECO_GDS) | tee $(ECO_OUT)/final/audit_gds.log

# the patched model's self-test, and the patched case files against what it writes
.PHONY: eco-model
eco-model: eco-src
	cd $(ECO_SRC) && python3 model/selftest.py && python3 model/gen_cases.py --check

# each of the ECO's views read back as its user reads it, by the same scripts as release 1.2's
.PHONY: eco-views-check
eco-views-check: $(ECO_VIEWS) $(ECO_GDS)
	VIEW_DIR=$(abspath $(ECO_VIEW_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) VIEW_PART=abstract \
		openroad -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(ECO_VIEW_DIR)/readback_abstract.log
	VIEW_DIR=$(abspath $(ECO_VIEW_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) VIEW_PART=netlist VIEW_MODE=func \
		openroad -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(ECO_VIEW_DIR)/readback_func.log
	VIEW_DIR=$(abspath $(ECO_VIEW_DIR)) LIB_DIR=$(abspath $(LIB_DIR)) VIEW_PART=netlist VIEW_MODE=shift \
		openroad -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 | tee $(ECO_VIEW_DIR)/readback_shift.log
	$(GDS_PYTHON) scripts/views_gds.py $(ECO_GDS) $(ECO_VIEW_DIR)/$(TOP).lef 2>&1 | tee $(ECO_VIEW_DIR)/readback_gds.log
	python3 scripts/views_corners.py $(ECO_VIEW_DIR)/$(TOP)_slow.lib $(ECO_VIEW_DIR)/$(TOP)_fast.lib 2>&1 | tee $(ECO_VIEW_DIR)/readback_corners.log

# the ECO's cells, highlighted over the part of the east strip where they stand, and the copy that
# the README shows
.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	PICTURE_DEF=$(abspath $(ECO_DEF)) PICTURE_DIR=$(abspath $(ECO_DIR)/pictures) \
		PICTURE_CELLS=$(abspath $(ECO_OUT)/edit/new_cells.txt) $(PICTURE_RUN) eco/eco_picture.tcl \
		2>&1 | tee $(ECO_DIR)/pictures.log
	convert $(ECO_DIR)/pictures/eco_cells.png -resize 360x -colors 256 PNG8:runs/pictures/eco_cells.png

# The patched RTL at 12 lanes under release 1.2's testbench, with only its ID and its first
# unmapped address changed, against release 1.2's figures of each case (data half, carrier-timeslot).
# The patched testbench's SAT_COUNT reads move its other bus accesses and the stimulus after them,
# and with them the split cases' figures by a few cycles, so the design's cycles are compared here
# under the stimulus of release 1.2.
ECO_CYCLES_DIR := $(ECO_DIR)/cycles12
ECO_CYCLES_12 ?= workload:26350:70143 clipped:26350:70932 split_all:26350:71556 split_wide:26350:71700 \
	split_clamp:26350:70911 split_sidelobes:26350:71700 split_bound:26350:71748

.PHONY: eco-cycles-12
eco-cycles-12: eco-src
	@mkdir -p $(ECO_CYCLES_DIR)
	sed 's/^\(    parameter LANES = \)[0-9]*$$/\112/' $(ECO_SRC)/rtl/$(TOP).v > $(ECO_CYCLES_DIR)/$(TOP).v
	grep -qx '    parameter LANES = 12' $(ECO_CYCLES_DIR)/$(TOP).v
	sed -e "s/32'h4A440100;/32'h4A440103;/" -e "s/unmapped\[0\] = 12'h020;/unmapped[0] = 12'h028;/" \
		tb/polaris_jd_tb.sv > $(ECO_CYCLES_DIR)/polaris_jd_tb.sv
	test $$(diff tb/polaris_jd_tb.sv $(ECO_CYCLES_DIR)/polaris_jd_tb.sv | grep -c '^>') -eq 2
	printf '%s\n' $(abspath $(filter-out $(ECO_SRC)/rtl/$(TOP).v,$(addprefix $(ECO_SRC)/,$(RTL_FILES)))) \
		$(abspath $(ECO_CYCLES_DIR)/$(TOP).v) $(abspath $(filter-out tb/polaris_jd_tb.sv,$(BENCH_FILES))) \
		$(abspath $(ECO_CYCLES_DIR)/polaris_jd_tb.sv) > $(ECO_CYCLES_DIR)/files.f
	@set -e; failed=""; for entry in $(ECO_CYCLES_12); do \
		name=$${entry%%:*}; expected=$${entry#*:}; \
		$(call simulate,$(ECO_CYCLES_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,+test=workload +cases=$$name +period_ns=7.692) \
			> $(ECO_CYCLES_DIR)/$$name.log 2>&1 || true; \
		measured=$$(awk '$$1 == "FIGURE" && $$2 == "half_cycles" { h = $$3 } $$1 == "FIGURE" && $$2 == "slot_cycles" { s = $$3 } END { print h ":" s }' $(ECO_CYCLES_DIR)/$$name.log); \
		echo "eco-cycles-12: case $$name took $$measured, release 1.2 $$expected"; \
		grep -qx 'BENCH PASS' $(ECO_CYCLES_DIR)/$$name.log && ! grep -q 'BENCH FAIL\|ERROR' $(ECO_CYCLES_DIR)/$$name.log \
			&& test "$$measured" = "$$expected" || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "eco-cycles-12: cases$$failed differ from release 1.2"; exit 1; }
