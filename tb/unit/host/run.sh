#!/bin/sh
# ============================================================================
# run.sh: host interface and memory BIST unit testbenches
# ============================================================================

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/host/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
cd "$root"

passed=0
failed=0

check() {
    if grep -q '^BENCH PASS$' "$1" && ! grep -q 'BENCH FAIL\|%Error' "$1"; then
        echo "$2: PASS"
        passed=$((passed + 1))
    else
        grep 'FAIL\|%Error' "$1" | head -5
        echo "$2: FAIL"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# SPI slave and registers
# ----------------------------------------------------------------------------

if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module host_tb --Mdir "$work/host" -o host_tb \
    rtl/dpd_pkg.sv rtl/sync_2ff.sv rtl/clk_gate.sv rtl/clk_mux.sv rtl/clk_rst.sv \
    rtl/spi_slave.sv rtl/host_regs.sv tb/unit/host/host_tb.sv \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/host_build.log" 2>&1; then
    "$work/host/host_tb" > "$work/host.log" 2>&1 || true
else
    tail -20 "$work/host_build.log"
    echo "BENCH FAIL: build" > "$work/host.log"
fi
check "$work/host.log" "host_tb"

# ----------------------------------------------------------------------------
# BIST and STATUS read in every cycle around the end of BIST
# ----------------------------------------------------------------------------

if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bist_end_tb --Mdir "$work/bist_end" -o bist_end_tb \
    rtl/dpd_pkg.sv rtl/host_regs.sv rtl/mbist_ctrl.sv rtl/table_gen.sv rtl/seq_axis.sv rtl/seq_dec.sv \
    tb/unit/host/bist_end_tb.sv > "$work/bist_end_build.log" 2>&1; then
    "$work/bist_end/bist_end_tb" > "$work/bist_end.log" 2>&1 || true
else
    tail -20 "$work/bist_end_build.log"
    echo "BENCH FAIL: build" > "$work/bist_end.log"
fi
grep 'run:' "$work/bist_end.log" || true
check "$work/bist_end.log" "bist_end_tb"

# ----------------------------------------------------------------------------
# Memory BIST, on the kit's models and on two faulty copies
# ----------------------------------------------------------------------------

# The faulty copies are made here and never kept: one reads bit 5 of word 77
# of the 64-bit macro stuck at 1, the other reads bit 3 of word 200 of the
# two-port macros' port B stuck at 0.
sed 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] | ((P_DATA_WIDTH == 64 \&\& ADDR_MUX == 77) ? 64'"'"'h20 : 0);/' \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/faulty_1p_core.v"
sed 's/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] \& ~((B_ADDR_MUX == 200) ? 32'"'"'h8 : 0);/' \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/faulty_2p_core.v"
if cmp -s "$work/faulty_1p_core.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    || cmp -s "$work/faulty_2p_core.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; then
    echo "mbist_tb: the fault was not injected"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

for variant in clean faulty; do
    if [ $variant = clean ]; then
        core_1p=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        core_2p=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        expect=0000000
    else
        core_1p=$work/faulty_1p_core.v
        core_2p=$work/faulty_2p_core.v
        expect=0000111
    fi
    if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
        --top-module mbist_tb --Mdir "$work/mbist_$variant" -o mbist_tb \
        "$core_1p" "$core_2p" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
        rtl/sram_2p_256x32.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x48.sv rtl/sram_1p_512x16.sv \
        rtl/mbist_ctrl.sv rtl/mbist_collar.sv tb/unit/host/mbist_tb.sv > "$work/mbist_${variant}_build.log" 2>&1; then
        "$work/mbist_$variant/mbist_tb" +expect_fail=$expect > "$work/mbist_$variant.log" 2>&1 || true
    else
        tail -20 "$work/mbist_${variant}_build.log"
        echo "BENCH FAIL: build" > "$work/mbist_$variant.log"
    fi
    grep 'run:' "$work/mbist_$variant.log" || true
    check "$work/mbist_$variant.log" "mbist_tb ($variant models)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
