#!/bin/bash
# usage: tools/equiv.sh [--layout NETLIST] WORK_DIR FILE_LIST SYNTH_NETLIST STAGES_DIR LANES CELL_LIB MACRO_LIB...
set -euo pipefail

usage="usage: tools/equiv.sh [--layout NETLIST] WORK_DIR FILE_LIST SYNTH_NETLIST STAGES_DIR LANES CELL_LIB MACRO_LIB..."
layout=""
if [ "${1:-}" = --layout ]; then
    layout=${2:-}
    shift 2 || true
fi
if [ $# -lt 6 ]; then
    echo "$usage" >&2
    exit 2
fi
for input in "$2" "$3" "$4" "${@:6}" ${layout:+"$layout"}; do
    if [ ! -e "$input" ]; then
        echo "EQUIV FAIL: $input is missing" >&2
        exit 1
    fi
done
work=$(realpath -m "$1")
files=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
lanes=$5
shift 5
libs=()
for lib in "$@"; do libs+=("$(realpath "$lib")"); done
[ -z "$layout" ] || layout=$(realpath "$layout")
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-600}
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list=${lib_list%, }

# run_job FOLDER: runs the job file of FOLDER and passes only on a proof; the outer time limit
# catches a run that outlives its own budget
run_job() {
    local status=0 started=$SECONDS verdict
    cd "$1"
    timeout --kill-after=60 $((budget + 300)) eqcheck --config job.yaml || status=$?
    echo "equiv: $(basename "$1"): exit $status after $((SECONDS - started)) s"
    tail -n 3 equiv.log || true
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' report.json \
        2>/dev/null || echo "no report")
    cd - > /dev/null
    if [ $status -ne 0 ] || [ "$verdict" != EQUIVALENT ]; then
        echo "EQUIV FAIL: $(basename "$1") (exit $status, verdict $verdict)"
        exit 1
    fi
}

# the checker refuses inputs in its working folder and paths through links, so each job reads
# copies one folder below a real working folder of its own
rm -rf "$work"
mkdir -p "$work/rtl/in"
cp "$netlist" "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"

# synthesized netlist against the RTL
mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$files")
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top polaris_jd "${lib_words[@]}" -G "LANES=$lanes" --findings "$work/rtl/in/ref.found" \
    -o "$work/rtl/in/ref.v" "${sources[@]}"

# where the RTL leaves a value open, any value of the netlist passes there
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/rtl/in/ref.found"; then
    echo "equiv: the RTL leaves the values above open; they are compared as don't care"
    golden_x=dont_care
fi

# several clocks need control_rule off, so glitches and crossings are left to sign-off
cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'polaris_jd'
verilog_design2_top: 'polaris_jd'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fabric', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'equiv.log'
EOF
run_job "$work/rtl"

if [ -z "$layout" ]; then
    echo "EQUIV PASS"
    exit 0
fi

# layout netlist against the synthesized netlist, register by register. The scan outputs are
# taken off both, because the RTL ties them low and the stitched chains drive them in shift mode.
mkdir -p "$work/layout/in"
python3 - "$work/layout/in" "$netlist" synth.v "$layout" layout.v <<'PY'
import re
import sys

folder, jobs = sys.argv[1], sys.argv[2:]
port = "scan_out"
for source, name in zip(jobs[0::2], jobs[1::2]):
    text = open(source).read()
    start = re.search(r"^\s*module\s+polaris_jd\s*\(", text, re.M)
    if not start:
        sys.exit(f"equiv: no module polaris_jd in {source}")
    end = text.index(");", start.end())
    head, ports, body = text[:start.end()], text[start.end():end], text[end:]
    ports, found = re.subn(rf",\s*{port}\b|\b{port}\s*,", "", ports, count=1)
    if found != 1:
        sys.exit(f"equiv: {source} has no port {port}")
    output = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{port}\s*;)", re.M)
    if len(output.findall(body)) != 1:
        sys.exit(f"equiv: {source} does not declare the output {port} once")
    if re.search(rf"^\s*wire\s+(?:\[\d+:\d+\]\s+)?{port}\s*;", body, re.M):
        body = output.sub("", body, count=1)
    else:
        body = output.sub(r"\1wire\2", body, count=1)
    open(f"{folder}/{name}", "w").write(head + ports + body)
PY

# EQUIV_LAYOUT_REGISTERS=free pairs the registers by behaviour (mode settled), for a layout whose
# netlist came from another synthesis than the one compared, which may have kept or removed other
# redundant registers
if [ "${EQUIV_LAYOUT_REGISTERS:-paired}" = free ]; then
    register_rule="mode: settled"
else
    register_rule="registers: paired"
fi
cat > "$work/layout/job.yaml" <<EOF
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: 'polaris_jd'
verilog_design2_top: 'polaris_jd'
liberty_files: [$lib_list]
$register_rule
clock: ['clk_core', 'clk_fabric', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'equiv.log'
EOF
run_job "$work/layout"
echo "EQUIV PASS"
