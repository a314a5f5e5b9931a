#!/bin/sh
# ============================================================================
# run.sh: build and run the front-end unit testbench
# ============================================================================

set -e
cd "$(dirname "$0")/../../.."

BUILD=build/fe/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

# Build
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module pix_fe_tb --Mdir "$BUILD" -o pix_fe_tb \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    rtl/sram_2p_256x32.sv \
    rtl/pix_capture.sv rtl/pix_filter.sv rtl/pix_strobe.sv rtl/pix_fe.sv \
    tb/unit/pix_fe/pix_fe_tb.sv > "$BUILD/build.log" 2>&1 \
    || { tail -30 "$BUILD/build.log"; exit 1; }

# Runs
passed=0
failed=0
for test in stream control; do
    "$BUILD/pix_fe_tb" +test=$test > "$BUILD/$test.log" 2>&1 || true
    grep -v '^- ' "$BUILD/$test.log" | tail -4
    if ! grep -q '^BENCH PASS$' "$BUILD/$test.log" || grep -q 'BENCH FAIL\|%Error' "$BUILD/$test.log"; then
        echo "pix_fe unit test $test: FAIL"
        failed=$((failed + 1))
    else
        echo "pix_fe unit test $test: PASS"
        passed=$((passed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
