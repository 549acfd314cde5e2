TOP := polaris_jd
LANES ?= 4
BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# sources, as design.json lists them
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json lists none and rtl/ holds none)
endif

.PHONY: all lib synth equiv audit audit-place audit-final signoff FORCE
.DELETE_ON_ERROR:

all: synth audit

# content stamps
# $(call stamp,FILES,SETTINGS) writes the hash of the files' contents and the settings into $@,
# and leaves $@ alone while the hash is unchanged, so a stage reruns only when its inputs change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# library views
LIB_DIR := $(BUILD)/lib
LIB_FILES := $(foreach corner,$(CORNERS),$(LIB_DIR)/sg13g2_stdcell_$(corner).lib)
LIB_OUTPUTS := $(LIB_FILES) $(LIB_DIR)/dont_use.txt $(LIB_DIR)/approved_cells.txt
KIT_LIBS := $(foreach corner,$(CORNERS),$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

lib: $(LIB_OUTPUTS)

$(LIB_DIR)/inputs.sha: FORCE
	$(call stamp,scripts/derive_lib.tcl $(KIT_LIBS),$(SRAM_MACROS))

$(LIB_OUTPUTS) &: $(LIB_DIR)/inputs.sha
	tclsh scripts/derive_lib.tcl $(LIB_DIR) $(SRAM_MACROS)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/func.sdc
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/dont_use.txt $(SRAM_SLOW_LIBS),$(RTL_FILES) LANES=$(LANES) $(SYNTH_VERSION))

$(SYNTH_DIR)/inputs.sha: | $(LIB_OUTPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	$(call synthesize,$(SYNTH_DIR)/files.f,$(FUNC_SDC),$(LIB_DIR),$(SYNTH_DIR)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

# area by unit: the same synthesis with the large modules kept whole
BREAKDOWN_DIR := $(BUILD)/breakdown
BREAKDOWN_MODULES := jd_estimator,jd_builder,jd_input_stage,jd_regs,jd_output_stage,jd_slot_seq,jd_solver,jd_solver_chol,jd_solver_chain,jd_solver_rows,jd_solver_feed,jd_solver_rot,jd_solver_back,jd_solver_stream,jd_lane_array,jd_lane,jd_ahb_slave,jd_bridge_core

.PHONY: breakdown
breakdown: $(SYNTH_NETLIST)
	mkdir -p $(BREAKDOWN_DIR)
	cp $(SYNTH_DIR)/files.f $(BREAKDOWN_DIR)/files.f
	$(call synthesize_kept,$(BREAKDOWN_DIR)/files.f,$(FUNC_SDC),$(LIB_DIR),$(BREAKDOWN_DIR),$(BREAKDOWN_MODULES)) > $(BREAKDOWN_DIR)/synth.log 2>&1
	python3 scripts/area_breakdown.py $(BREAKDOWN_DIR)/cell_usage.txt $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

# placed and routed cell area by class against the synthesized netlist, with the hold buffers of
# each mode by the pins they serve
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: placed-area
placed-area: $(BUILD)/final/$(TOP).def
	python3 scripts/placed_area.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEF) \
		--stage place=$(BUILD)/place/$(TOP).def --stage cts=$(BUILD)/cts/$(TOP).def \
		--stage route=$(BUILD)/final/$(TOP).def \
		--hold func=$(BUILD)/cts/$(TOP).def --hold shift=$(BUILD)/shift/$(TOP).def

# netlist against the RTL
equiv: $(SYNTH_NETLIST)
	$(call prove_equal,$(BUILD)/equiv,$(SYNTH_DIR)/files.f,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS))

# the routed netlist against the RTL, through the synthesized netlist
.PHONY: equiv-final
equiv-final: $(BUILD)/views/$(TOP).v $(SYNTH_NETLIST)
	$(call prove_layout_equal,$(BUILD)/equiv_final,$(SYNTH_DIR)/files.f,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/views/$(TOP).v,$(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS))

# cell list audit
audit: $(SYNTH_NETLIST) $(LIB_DIR)/approved_cells.txt
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(SYNTH_NETLIST)

audit-place: $(BUILD)/place/$(TOP).def $(LIB_DIR)/approved_cells.txt
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(BUILD)/place/$(TOP).def

# the routed netlist and the GDS
audit-final: $(BUILD)/views/$(TOP).v $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).def $(LIB_DIR)/approved_cells.txt
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(BUILD)/views/$(TOP).v | tee $(BUILD)/final/audit_netlist.log
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(BUILD)/final/$(TOP).def | tee $(BUILD)/final/audit_def.log
	tclsh scripts/cell_audit.tcl $(LIB_DIR)/approved_cells.txt $(BUILD)/final/$(TOP).gds | tee $(BUILD)/final/audit_gds.log

# four-state check that no control output is unknown after reset
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) tb/polaris_jd_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call simulate,$(XCHECK_DIR)/files.f,$(SIM_MODELS),polaris_jd_xcheck_tb,$(XCHECK_ARGS)) \
		2>&1 | tee $(XCHECK_DIR)/xcheck.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log && ! grep -q 'XCHECK FAIL\|ERROR' $(XCHECK_DIR)/xcheck.log

# the project's testbench: the specification's testbench in tb/ with the project's changes,
# tb/bench.patch, applied to a copy in build/bench (the folder that design.json names)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_SRC := build/bench
LOCKED_TB := $(sort $(wildcard tb/*.sv))

.PHONY: bench-src
bench-src: $(BENCH_FILES)

$(BENCH_SRC)/inputs.sha: FORCE
	$(call stamp,$(LOCKED_TB) tb/bench.patch,)

$(BENCH_FILES) &: $(BENCH_SRC)/inputs.sha
	rm -rf $(BENCH_SRC)/tb
	mkdir -p $(BENCH_SRC)/tb
	cp $(LOCKED_TB) $(BENCH_SRC)/tb/
	patch -p1 --no-backup-if-mismatch --forward -d $(BENCH_SRC) < tb/bench.patch

# the testbench's workload run in the four-state simulator
FOUR_STATE_DIR := $(BUILD)/four_state

# the workload at 12 lanes, the count that the throughput targets name; the top's LANES default is
# changed in a copy under build/ (WORKLOAD_CASE=clipped gives the figures of six split antennas)
LANES12_DIR := $(BUILD)/lanes12
WORKLOAD_CASE ?= workload

.PHONY: workload-12
workload-12: $(BENCH_FILES)
	@mkdir -p $(LANES12_DIR)
	sed 's/^\(    parameter LANES = \)[0-9]*$$/\112/' rtl/$(TOP).v > $(LANES12_DIR)/$(TOP).v
	grep -qx '    parameter LANES = 12' $(LANES12_DIR)/$(TOP).v
	printf '%s\n' $(abspath $(filter-out rtl/$(TOP).v,$(RTL_FILES))) $(abspath $(LANES12_DIR)/$(TOP).v) \
		$(abspath $(BENCH_FILES)) > $(LANES12_DIR)/files.f
	$(call simulate,$(LANES12_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,+test=workload +cases=$(WORKLOAD_CASE) +period_ns=7.692) \
		2>&1 | tee $(LANES12_DIR)/$(WORKLOAD_CASE).log
	@grep -qx 'BENCH PASS' $(LANES12_DIR)/$(WORKLOAD_CASE).log && ! grep -q 'BENCH FAIL\|ERROR' $(LANES12_DIR)/$(WORKLOAD_CASE).log
	@grep 'FIGURE' $(LANES12_DIR)/$(WORKLOAD_CASE).log

# the budgets of a data half and of a carrier-timeslot (nine in 5 ms at 130 MHz) at 12 lanes
HALF_BUDGET_12 := 28000
SLOT_BUDGET_12 := 72222

.PHONY: throughput-12
throughput-12: workload-12
	@awk -v half=$(HALF_BUDGET_12) -v slot=$(SLOT_BUDGET_12) ' \
		$$1 == "FIGURE" && $$2 == "half_cycles" { h = $$3 } \
		$$1 == "FIGURE" && $$2 == "slot_cycles" { s = $$3 } \
		END { \
			if (h == "" || s == "") { print "throughput: no cycle figures"; exit 1 } \
			printf "throughput: case $(WORKLOAD_CASE) at 12 lanes, half %d of %d, carrier-timeslot %d of %d cycles\n", h, half, s, slot; \
			exit (h > half || s > slot) }' $(LANES12_DIR)/$(WORKLOAD_CASE).log

# the workload at the other row counts of the lane array (8 lanes make two rows, 16 make four),
# each compared with the model, with the top's LANES default changed in a copy under build/
LANE_COUNTS ?= 8 16
LANE_COUNTS_DIR := $(BUILD)/lane_counts
# the workload's cycles at each count (data half, carrier-timeslot), as the plan's Schedule table
# gives them; the bench's own time checks end before the factorisation, whose scheduling these catch
LANE_CYCLES ?= 8:32900:84991 16:25030:67575

.PHONY: lane-counts
lane-counts: $(BENCH_FILES)
	@set -e; failed=""; for lanes in $(LANE_COUNTS); do \
		dir=$(abspath $(LANE_COUNTS_DIR))/lanes$$lanes; \
		mkdir -p $$dir; \
		sed "s/^\(    parameter LANES = \)[0-9]*$$/\1$$lanes/" rtl/$(TOP).v > $$dir/$(TOP).v; \
		grep -qx "    parameter LANES = $$lanes" $$dir/$(TOP).v; \
		printf '%s\n' $(abspath $(filter-out rtl/$(TOP).v,$(RTL_FILES))) $$dir/$(TOP).v \
			$(abspath $(BENCH_FILES)) > $$dir/files.f; \
		echo "=== $$lanes lanes, case $(WORKLOAD_CASE)"; \
		$(call simulate,$$dir/files.f,$(SIM_MODELS),polaris_jd_tb,+test=workload +cases=$(WORKLOAD_CASE) +period_ns=7.692) \
			> $$dir/$(WORKLOAD_CASE).log 2>&1 || true; \
		grep 'FIGURE\|BENCH FAIL' $$dir/$(WORKLOAD_CASE).log || true; \
		grep -qx 'BENCH PASS' $$dir/$(WORKLOAD_CASE).log && ! grep -q 'BENCH FAIL\|ERROR' $$dir/$(WORKLOAD_CASE).log \
			|| failed="$$failed $$lanes"; \
		expected=$$(echo "$(LANE_CYCLES)" | tr ' ' '\n' | grep "^$$lanes:" || true); \
		if [ "$(WORKLOAD_CASE)" = workload ] && [ -n "$$expected" ]; then \
			measured="$$lanes:$$(awk '$$1 == "FIGURE" && $$2 == "half_cycles" { h = $$3 } $$1 == "FIGURE" && $$2 == "slot_cycles" { s = $$3 } END { print h ":" s }' $$dir/$(WORKLOAD_CASE).log)"; \
			test "$$measured" = "$$expected" || { echo "lane-counts: $$lanes lanes took $$measured, expected $$expected"; failed="$$failed $$lanes"; }; \
		fi; \
	done; \
	test -z "$$failed" || { echo "lane-counts: case $(WORKLOAD_CASE) fails at$$failed lanes"; exit 1; }

.PHONY: bench-four-state
bench-four-state: $(BENCH_FILES)
	@mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) $(abspath $(BENCH_FILES)) > $(FOUR_STATE_DIR)/files.f
	$(call simulate,$(FOUR_STATE_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,+test=workload +cases=workload +period_ns=7.692) \
		2>&1 | tee $(FOUR_STATE_DIR)/workload.log
	@grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/workload.log && ! grep -q 'BENCH FAIL\|ERROR' $(FOUR_STATE_DIR)/workload.log

# the testbench's case runs with gaps in the sample stream, a second stimulus for every case: each
# soft symbol is compared with the model, and the first-data-field times, which gaps move, are not
# checked
BENCH_CASES_DIR := $(BUILD)/bench_cases
CASE_RUNS := $(shell python3 -c 'import json; [print(a.replace(" ", "@")) for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=cases ")]')

.PHONY: bench-cases
bench-cases: $(BENCH_FILES)
	@mkdir -p $(BENCH_CASES_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) $(abspath $(BENCH_FILES)) > $(BENCH_CASES_DIR)/files.f
	@test -n "$(CASE_RUNS)" || { echo "bench-cases: no case runs in design.json"; exit 1; }
	@set -e; for run in $(CASE_RUNS); do \
		args=$$(echo $$run | tr @ " "); \
		log=$(BENCH_CASES_DIR)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		echo "=== $$args +gaps=1"; \
		$(call simulate,$(BENCH_CASES_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,$$args +gaps=1 +period_ns=7.692) > $$log 2>&1 || true; \
		grep '^case ' $$log || true; \
		grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|ERROR' $$log || { tail -5 $$log; exit 1; }; \
	done

# the conjugate at the rotation unit, a lane and the Cholesky chain's multipliers against
# conj(z) = (I, sat16(-Q)), with an imaginary part of -32768 in every fourth operand part
CONJ_DIR := $(BUILD)/conj_units

.PHONY: bench-conj
bench-conj:
	@mkdir -p $(CONJ_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) $(abspath tb/jd_conj_tb.sv) > $(CONJ_DIR)/files.f
	$(call simulate,$(CONJ_DIR)/files.f,$(SIM_MODELS),jd_conj_tb,+seed=1) 2>&1 | tee $(CONJ_DIR)/conj.log
	@grep -qx 'CONJ PASS' $(CONJ_DIR)/conj.log && ! grep -q 'CONJ FAIL\|ERROR' $(CONJ_DIR)/conj.log

# case chain_limits takes the Cholesky chain's sums to their limits, which only singular pivots
# reach, with gaps in the sample stream; every soft symbol and IRQ_STATUS (SINGULAR set) are compared
# with the model (the bench runs it without gaps)
CHAIN_LIMITS_DIR := $(BUILD)/chain_limits

.PHONY: bench-chain-limits
bench-chain-limits: $(BENCH_FILES)
	@mkdir -p $(CHAIN_LIMITS_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) $(abspath $(BENCH_FILES)) > $(CHAIN_LIMITS_DIR)/files.f
	$(call simulate,$(CHAIN_LIMITS_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,+test=cases +cases=chain_limits +gaps=1 +period_ns=7.692) \
		> $(CHAIN_LIMITS_DIR)/chain_limits.log 2>&1 || true
	@grep '^case \|BENCH FAIL' $(CHAIN_LIMITS_DIR)/chain_limits.log || true
	@grep -qx 'BENCH PASS' $(CHAIN_LIMITS_DIR)/chain_limits.log && ! grep -q 'BENCH FAIL\|ERROR' $(CHAIN_LIMITS_DIR)/chain_limits.log

# scan shift from power-up with capture cycles between the shifts, in which no assertion of the RTL
# may fail. It runs in four states, because the unguarded assertions held through shift in the
# sign-off's two-state run, which starts from zeros.
SHIFT_DIR := $(BUILD)/bench_shift

.PHONY: bench-shift
bench-shift: $(BENCH_FILES)
	@mkdir -p $(SHIFT_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) $(abspath $(BENCH_FILES)) > $(SHIFT_DIR)/files.f
	$(call simulate,$(SHIFT_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,+test=shift +seed=5) \
		> $(SHIFT_DIR)/shift.log 2>&1 || true
	@grep '^shift: \|BENCH FAIL\|ERROR' $(SHIFT_DIR)/shift.log || true
	@grep -qx 'BENCH PASS' $(SHIFT_DIR)/shift.log && ! grep -q 'BENCH FAIL\|ERROR' $(SHIFT_DIR)/shift.log

# testbench runs with bank requests refused in a seeded pattern wherever an arbiter can refuse them,
# from a module bound into the testbench. Every soft symbol is compared with the model, and the hold
# paths that the refusals reached are counted over all runs
STALL_LANES ?= 4
STALL_SEEDS ?= 1 2 3
STALL_ARGS ?=
STALL_DIR := $(BUILD)/bench_stall/lanes$(STALL_LANES)
STALL_RUNS := +test=workload@+cases=workload \
	+test=cases@+cases=codes16_km16,codes1,km2@+gaps=1@+ready=80 \
	+test=cases@+cases=malformed,clipped,matched@+gaps=1 \
	+test=stalls@+cases=rewrite@+seed=2
STALL_REACHED := stream_holds stream_holds_sample stream_holds_response stream_restarts_current \
	stream_restarts_next stream_holds_period_end stream_long_holds stream_partial_releases \
	builder_fetch_waits fills_dropped cached_beat_waits output_waits

.PHONY: bench-stall
bench-stall: $(BENCH_FILES)
	@mkdir -p $(STALL_DIR)
	@rm -f $(STALL_DIR)/*.log
	sed 's/^\(    parameter LANES = \)[0-9]*$$/\1$(STALL_LANES)/' rtl/$(TOP).v > $(STALL_DIR)/$(TOP).v
	grep -qx '    parameter LANES = $(STALL_LANES)' $(STALL_DIR)/$(TOP).v
	printf '%s\n' $(abspath $(filter-out rtl/$(TOP).v,$(RTL_FILES))) $(abspath $(STALL_DIR)/$(TOP).v) \
		$(abspath $(BENCH_FILES)) $(abspath scripts/bank_stall.sv) > $(STALL_DIR)/files.f
	@set -e; for seed in $(STALL_SEEDS); do for run in $(STALL_RUNS); do \
		args=$$(echo $$run | tr @ " "); \
		log=$(STALL_DIR)/seed$${seed}$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		echo "=== $$args +stall_seed=$$seed $(STALL_ARGS)"; \
		$(call simulate,$(STALL_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,$$args +period_ns=7.692 +stall_seed=$$seed $(STALL_ARGS)) > $$log 2>&1 || true; \
		grep '^case \|^FIGURE\|^BANK_STALL refused\|^BANK_STALL FAIL' $$log || true; \
		grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BANK_STALL FAIL\|ERROR' $$log || { tail -5 $$log; exit 1; }; \
	done; done
	@awk -v names='$(STALL_REACHED)' ' \
		$$1 == "BANK_STALL" && $$2 == "reached" { split($$3, pair, "="); total[pair[1]] += pair[2] } \
		END { \
			count = split(names, wanted, " "); missed = 0; \
			for (name in total) printf "reached %s %d\n", name, total[name]; \
			for (i = 1; i <= count; i++) if (total[wanted[i]] == 0) { print "bench-stall: never reached " wanted[i]; missed = 1 } \
			exit missed }' $(STALL_DIR)/*.log

# shift through every scan chain of the routed netlist, with the chain lengths of the stitch report
SCAN_DIR := $(BUILD)/scan_shift
SCAN_NETLIST ?= $(BUILD)/views/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/stitch/chains.txt

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	printf '%s\n' $(abspath $(SCAN_NETLIST)) tb/polaris_jd_scan_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,$(SCAN_DIR)/files.f,$(SIM_MODELS),polaris_jd_scan_tb,$$(awk '/^[0-9]+ +[0-9]+ /{printf "+length%d=%d ", $$1, $$2}' $(SCAN_CHAINS)) $(SCAN_ARGS)) \
		2>&1 | tee $(SCAN_DIR)/scan_shift.log
	@grep -qx 'SCAN PASS' $(SCAN_DIR)/scan_shift.log && ! grep -q 'SCAN FAIL\|ERROR' $(SCAN_DIR)/scan_shift.log

# layout stages: floorplan, place
-include flow/flow.mk

# everything from a clean checkout: the landing checks build the layout to GDS and views and run
# the project's own scripts, then the sign-off command judges the whole result
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

signoff:
	bash scripts/ci_checks.sh
	$(MAKE) clock-report
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# landing checks, as .ci/run calls them
.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# bank words and port use by phase, from a monitor bound into the testbench's workload run
MAP_LANES ?= 12
MAP_CASE ?= workload
MAP_DIR := $(BUILD)/bank_map/lanes$(MAP_LANES)_$(MAP_CASE)

.PHONY: bank-map
bank-map: $(BENCH_FILES)
	@mkdir -p $(MAP_DIR)
	sed 's/^\(    parameter LANES = \)[0-9]*$$/\1$(MAP_LANES)/' rtl/$(TOP).v > $(MAP_DIR)/$(TOP).v
	grep -qx '    parameter LANES = $(MAP_LANES)' $(MAP_DIR)/$(TOP).v
	printf '%s\n' $(abspath $(filter-out rtl/$(TOP).v,$(RTL_FILES))) $(abspath $(MAP_DIR)/$(TOP).v) \
		$(abspath $(BENCH_FILES)) $(abspath scripts/bank_monitor.sv) > $(MAP_DIR)/files.f
	$(call simulate,$(MAP_DIR)/files.f,$(SIM_MODELS),polaris_jd_tb,+test=workload +cases=$(MAP_CASE) +period_ns=7.692 +bank_trace=$(abspath $(MAP_DIR)/trace.txt)) \
		> $(MAP_DIR)/run.log 2>&1
	@grep -qx 'BENCH PASS' $(MAP_DIR)/run.log && ! grep -q 'BENCH FAIL\|ERROR' $(MAP_DIR)/run.log
	@grep 'FIGURE\|BANK_MONITOR\|BANK_OUTSIDE' $(MAP_DIR)/run.log
	@! grep -q 'BANK_OUTSIDE' $(MAP_DIR)/run.log
	python3 scripts/bank_map.py $(MAP_DIR)/trace.txt --lanes $(MAP_LANES) --case $(MAP_CASE) | tee $(MAP_DIR)/bank_map.txt
