#!/bin/bash
# usage: tools/equiv.sh WORK_DIR FILE_LIST NETLIST STAGES_DIR LANES CELL_LIB MACRO_LIB...
set -euo pipefail

if [ $# -lt 6 ]; then
    echo "usage: tools/equiv.sh WORK_DIR FILE_LIST NETLIST STAGES_DIR LANES CELL_LIB MACRO_LIB..." >&2
    exit 2
fi
work=$(realpath -m "$1")
files=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")
lanes=$5
shift 5
libs=()
for lib in "$@"; do libs+=("$(realpath "$lib")"); done

# the checker refuses inputs in its working folder and paths through links, so the inputs are
# copied one folder below a real working folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$files")
gatesyn ref --top polaris_jd "${lib_words[@]}" -G "LANES=$lanes" --findings "$work/in/ref.found" \
    -o "$work/in/ref.v" "${sources[@]}"

# where the RTL leaves a value open, any value of the netlist passes there
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    echo "equiv: the RTL leaves the values above open; they are compared as don't care"
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'polaris_jd'
verilog_design2_top: 'polaris_jd'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fabric', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# several clocks need control_rule off, so glitches and crossings are left to sign-off
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
tail -n 3 equiv.log
if [ $status -ne 0 ]; then
    echo "EQUIV FAIL (exit $status)"
    exit 1
fi
echo "EQUIV PASS"
