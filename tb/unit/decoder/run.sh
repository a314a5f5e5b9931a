#!/bin/sh
# ============================================================================
# run.sh: builds and runs the decoder unit testbench in Verilator
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/dec/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --top-module dec_tb --Mdir "$work" -o dec_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    rtl/clk_gate.sv rtl/sram_1p_512x16.sv rtl/table_gen.sv rtl/seq_axis.sv rtl/seq_dec.sv rtl/sym_read.sv \
    tb/unit/decoder/dec_tb.sv > "$work/build.log"
"$work/dec_tb" > "$work/run.log" 2>&1 || true
tail -4 "$work/run.log"
if grep -q "^BENCH PASS$" "$work/run.log" && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" "$work/run.log"; then
    echo "1 passed, 0 failed"
else
    echo "0 passed, 1 failed"
    exit 1
fi
