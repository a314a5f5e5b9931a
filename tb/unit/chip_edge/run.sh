#!/bin/sh
# ============================================================================
# run.sh: chip edge-cut frames through the whole RTL
# ============================================================================

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/chip_edge/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
mkdir -p "$work"
cd "$root"

# Edge-cut frames, the chip cases in tests/cases/replacement, then the clean
# frames that the grid fitter once misread
cases="last_column first_line first_column first_line_2 last_line last_column_2 replacement/margin1 replacement/margin2
       clean/frame_a clean/frame_b clean/frame_c"
total=$(echo $cases | wc -w)

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

if ! python3 tb/unit/chip_edge/make_cases.py --check > "$work/cases.log" 2>&1; then
    tail -5 "$work/cases.log"
    echo "case files: FAIL"
    echo "0 passed, $((total + 1)) failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
models=""
for macro in $macros; do
    models="$models $sram/$macro.v"
done

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ASSIGNIN -Wno-SPECIFYIGN -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module edge_tb --Mdir "$work/obj" -o edge_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $models "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$pads/sg13g2_io.v" \
    $rtl tb/spi_host.sv tb/sensor_model.sv tb/pin_monitor.sv tb/unit/chip_edge/edge_tb.sv \
    > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "build: FAIL"
    echo "0 passed, $total failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# One run per frame
# ----------------------------------------------------------------------------

passed=0
failed=0
for name in $cases; do
    case $name in
        */*) args="+dir=${name%/*} +case=${name#*/}" ;;
        *)   args="+case=$name" ;;
    esac
    log=$work/$(echo $name | tr / _).log
    "$work/obj/edge_tb" $args > "$log" 2>&1
    status=$?
    grep '^bench:' "$log"
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" \
        && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "$name: PASS"
        passed=$((passed + 1))
    else
        grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -20
        echo "$name: FAIL"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
