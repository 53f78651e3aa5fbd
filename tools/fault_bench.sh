#!/usr/bin/env bash
# Does a test of the window bench catch a fault? Copies the RTL and the
# benches, writes the fault in (tb/mutants/apply_mutant.py), and runs one
# test of tb/window_tb.sv on the copy in Poppy with the kit's SRAM, cell and
# pad models.
#
# usage: tools/fault_bench.sh OUT_DIR FAULT|none TEST
# With a fault the run passes when the bench fails (the fault is caught);
# with "none" it passes when the bench passes. A run that ends with neither
# verdict line of the bench fails either way.
set -euo pipefail

out_dir=$(realpath -m "$1")
fault=$2
test_name=$3
project=$(cd "$(dirname "$0")/.." && pwd)
models=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$out_dir"
mkdir -p "$out_dir/copy"
tar -C "$project" -cf - rtl model tb design.json | tar -C "$out_dir/copy" -xf -
if [ "$fault" != none ]; then
    (cd "$out_dir/copy" && python3 tb/mutants/apply_mutant.py "$fault")
fi

{
    echo "-DFUNCTIONAL"
    echo "--timescale 1ns/1ps"
    for sram in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$models/sg13g2_sram/verilog/$sram.v"
    done
    echo "-v $models/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $models/sg13g2_io/verilog/sg13g2_io.v"
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
    cat tb/window_tb.f
} > "$out_dir/copy/run.f"

status=0
(cd "$out_dir/copy" && poppy sim -f run.f --top window_tb --seed 1 "+test=$test_name") > "$out_dir/sim.log" 2>&1 \
    || status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out_dir/sim.log" | tail -1 || true)
first=$(grep -m1 -E '^BENCH FAIL cycle' "$out_dir/sim.log" || true)
case "$fault:$verdict" in
    none:"BENCH PASS")
        echo "PASS: test $test_name passes on the unchanged RTL" ;;
    none:*)
        echo "FAIL: test $test_name on the unchanged RTL: ${verdict:-no verdict (simulator exit $status)} ${first}"
        exit 1 ;;
    *:"BENCH FAIL"*)
        echo "PASS: test $test_name catches fault $fault: ${first#BENCH FAIL }" ;;
    *:"BENCH PASS")
        echo "FAIL: test $test_name passes with fault $fault in the RTL"
        exit 1 ;;
    *)
        echo "FAIL: test $test_name with fault $fault: no verdict (simulator exit $status, see $out_dir/sim.log)"
        exit 1 ;;
esac
