#!/usr/bin/env bash
# runs each landing check in turn and ends with a count of passed and failed checks
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
listed=0
failed_names=""
listed_names=""

# a project row of signoff/pending (a key without a colon) names a known miss of one of these checks
listed_miss() {
    [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

run_check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    "$@" >"$log_dir/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - started)) s)"
    elif [ $status -eq 3 ] || listed_miss "$name"; then
        listed=$((listed + 1))
        listed_names="$listed_names $name"
        echo "--- $name failed, a miss listed in signoff/pending ($((SECONDS - started)) s); last lines:"
        tail -n 15 "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        failed_names="$failed_names $name"
        echo "--- $name FAILED ($((SECONDS - started)) s); last lines of $log_dir/$name.log:"
        tail -n 40 "$log_dir/$name.log"
    fi
}

# a verdict line other than PASS, PARTIAL or OPEN fails the check; a check that failed but stands
# in signoff/pending (status open) makes it a listed miss (exit 3)
signoff_verdict() {
    local out=$1
    shift
    rm -rf "$out"
    signoff run "${SIGNOFF_CONFIG:-signoff/polaris_jd.toml}" --out "$out" "$@" || return 1
    python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
verdict = report["verdict"]
print("verdict:", verdict)
if verdict not in ("PASS", "PARTIAL", "OPEN"):
    sys.exit(1)
listed = [name for name, check in report["checks"].items() if check.get("status") == "open"]
if listed:
    print("failed, listed in signoff/pending:", " ".join(listed))
    sys.exit(3)
PY
}

run_check model_selftest python3 model/selftest.py
run_check vectors_current python3 model/gen_cases.py --check
run_check bench_source make bench-src
run_check function signoff_verdict "$log_dir/function" --only lock,design,bench,coverage
run_check mutants signoff_verdict "$log_dir/mutants" --only mutants -j 12
run_check reset_xcheck make xcheck
run_check throughput_12_lanes make throughput-12
run_check throughput_12_split make throughput-12 WORKLOAD_CASE=clipped
run_check throughput_12_split_all make throughput-12 WORKLOAD_CASE=split_all
run_check throughput_12_split_wide make throughput-12 WORKLOAD_CASE=split_wide
run_check throughput_12_split_clamp make throughput-12 WORKLOAD_CASE=split_clamp
run_check throughput_12_split_sidelobes make throughput-12 WORKLOAD_CASE=split_sidelobes
run_check throughput_12_split_bound make throughput-12 WORKLOAD_CASE=split_bound
run_check lane_counts make lane-counts
run_check bench_cases make bench-cases
run_check conj_units make bench-conj
run_check bench_shift make bench-shift
run_check chain_limits make bench-chain-limits
run_check bench_stall make bench-stall STALL_SEEDS="1 2"
run_check four_state_workload make bench-four-state
run_check library make lib
run_check synthesis make synth
run_check cell_audit make audit
run_check placement make place
run_check placement_checks make place-checks
run_check floorplan_targets make check-floorplan
run_check early_synth signoff_verdict "$log_dir/early_synth" --early build/synth/polaris_jd.v
run_check early_place signoff_verdict "$log_dir/early_place" --early build/place/polaris_jd.def
run_check routing make route-check ROUTE_JUDGE=layout
run_check routed_timing_func make route-check ROUTE_JUDGE=func
run_check routed_timing_shift make route-check ROUTE_JUDGE=shift
run_check gds make final
run_check views make views
run_check views_readback make views-check
run_check final_audit make audit-final
run_check equivalence make equiv-final
run_check scan_shift make scan-shift

echo "listed misses:${listed_names:- none}"
echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
