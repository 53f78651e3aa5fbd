#!/usr/bin/env bash
# Is a surviving mutant equal to the chip at its pins? gatesyn synthesizes a
# copy of the RTL with the mutant written in (tb/mutants/apply_mutant.py),
# writes the reference from the unchanged RTL, and eqcheck compares the two
# from reset (both resets held for three cycles, registers free, macros and
# pads compared at their pins).
#
# usage: tools/mutant_equiv.sh OUT_DIR NUMBER|none
# "none" compares the unmutated netlist, which must pass. Only exit 0 of
# eqcheck is a pass: "no answer" within the budget is a failure.
set -euo pipefail

out_dir=$(realpath -m "$1")
mutant=$2
project=$(cd "$(dirname "$0")/.." && pwd)
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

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
mkdir -p "$out_dir/in" "$out_dir/copy"

# The mutated copy, synthesized as the chip is
tar -C "$project" --exclude=./build --exclude=./.git -cf - . | tar -C "$out_dir/copy" -xf -
if [ "$mutant" != none ]; then
    (cd "$out_dir/copy" && python3 tb/mutants/apply_mutant.py "$mutant")
fi
make -C "$out_dir/copy" synth NUM_CORES="$threads" > "$out_dir/synth.log" 2>&1
synth_dir=$out_dir/copy/build/onitsha_tcon/synth
cp "$synth_dir/onitsha_tcon.v" "$out_dir/in/net.v"
cp -r "$synth_dir/stages" "$out_dir/in/stages"

# Reference from the unchanged RTL
cd "$out_dir"
sources=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$project")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top onitsha_tcon "${lib_args[@]}" --findings in/findings.txt -o in/ref.v $sources > ref.log 2>&1

lib_list=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'onitsha_tcon'"
    echo "verilog_design2_top: 'onitsha_tcon'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: reset"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'host_clk']"
    echo "reset: {core_rst_n: 0, host_rst_n: 0}"
    echo "reset_cycles: 3"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
} > job.yaml

status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict' eqcheck.log | tail -1 || true
case $status in
    0) echo "PASS: mutant $mutant changes no output after reset" ;;
    1) echo "FAIL: mutant $mutant differs from the chip at its pins (see $out_dir/eqcheck.log)"; exit 1 ;;
    *) echo "FAIL: no answer for mutant $mutant (eqcheck exit $status, budget $budget s)"; exit 1 ;;
esac
