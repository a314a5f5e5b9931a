#!/bin/sh
# ============================================================================
# run.sh: builds and runs the blob extractor unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/blob/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"
cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique \
    --top-module blob_tb --Mdir "$work" -o blob_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    rtl/clk_gate.sv rtl/sram_1p_256x64.sv rtl/blob_div.sv rtl/blob_run_list.sv rtl/blob_ext.sv \
    tb/unit/blob_ext/blob_tb.sv > "$work/build.log"

# Each run: case and timing options
runs="
+case=basic
+case=hazard
+case=saturate
+case=overflow
+case=churn
+case=churn +cadence=4 +jitter=2 +seed=3
+case=dense
+case=noise
+case=sensor
+case=cut
+case=dense +line_gap=8 +frame_gap=700 +end_gap=1
+case=noise +cadence=5 +jitter=3 +seed=7
+case=cut +line_gap=8 +frame_gap=700 +end_gap=1
+case=basic +reset_at=3000
"

: > "$work/passed"
: > "$work/failed"
echo "$runs" | while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    # Verilator prints its own report after the bench's last line
    # Registers and the SRAM start from random values
    if "$work/blob_tb" $args +verilator+rand+reset+2 +verilator+seed+11 > "$work/$name.log" 2>&1 \
        && grep -q "^BENCH PASS$" "$work/$name.log" \
        && ! grep -Eq "BENCH FAIL|ERROR|%Error|Assertion failed" "$work/$name.log"; then
        echo "pass $args"
        echo pass >> "$work/passed"
    else
        echo "FAIL $args (see $work/$name.log)"
        echo fail >> "$work/failed"
    fi
done
passed=$(wc -l < "$work/passed")
failed=$(wc -l < "$work/failed")
rm -f "$work/passed" "$work/failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
