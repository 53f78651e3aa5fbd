#!/usr/bin/env bash
# Equivalence of a netlist with the RTL: gatesyn writes the reference, eqcheck proves it
#
# usage: tools/equiv.sh OUT_DIR NETLIST STAGES_DIR [scan]
# OUT_DIR must be a real folder (eqcheck refuses a path through a symbolic link)
# and the inputs are copied one folder below it. Only exit 0 is a pass.
set -euo pipefail

out_dir=$(realpath -m "$1")
netlist=$2
stages=$3
scan=${4:-}
project=$(cd "$(dirname "$0")/.." && pwd)

platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=(
    "$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$platform_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$sram_lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

rm -rf "$out_dir"
mkdir -p "$out_dir/in"
cd "$out_dir"

# Reference from the RTL
sources=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$project")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
remove_args=()
if [ "$scan" = scan ]; then
    remove_args=(--remove-port scan_out)
fi
gatesyn ref --top onitsha_tcon "${lib_args[@]}" "${remove_args[@]}" \
    --findings in/findings.txt -o in/ref.v $sources > ref.log 2>&1

# Undefined values of the reference are kept free (golden_x: free), so the
# netlist must agree whatever they hold; we only list where they are.
grep '^x ' in/findings.txt | sed 's/^/note: undefined in reference: /' || true

# Candidate, with the scan outputs cut off as in the reference
if [ "$scan" = scan ]; then
    python3 "$project/flow/cut_ports.py" scan_out < "$netlist" \
        | python3 "$project/flow/hold_input_pad.py" scan_en 0 > in/net.v
    # The pads are boxes to the checker, so scan_en is held low behind its
    # pad on both sides.
    python3 "$project/flow/hold_input_pad.py" scan_en 0 < in/ref.v > in/ref_held.v
    mv in/ref_held.v in/ref.v
else
    cp "$netlist" in/net.v
fi
cp -r "$stages" in/stages

lib_list=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'onitsha_tcon'"
    echo "verilog_design2_top: 'onitsha_tcon'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'host_clk']"
    echo "reset: {core_rst_n: 0, host_rst_n: 0}"
    echo "reset_cycles: 3"
    echo "control_rule: off"
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 2400"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "report_json: 'report.json'"
} > job.yaml

status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict' eqcheck.log | tail -1
if [ "$status" -ne 0 ]; then
    echo "FAIL: equivalence not proved (exit $status), see $out_dir/eqcheck.log"
    exit 1
fi
echo "PASS: netlist equal to the RTL"
