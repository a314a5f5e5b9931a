#!/bin/sh
# ============================================================================
# run.sh: builds and runs the grid fitter unit testbench at 2, 4 and 6 lanes
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

# Each run: lanes, then the bench's options
runs="
2
4
6
2 +reset_at=3000 +first=0
2 +reset_at=15000 +first=3
"

rm -f "$root/build/gf/unit/failed"
for lanes in 2 4 6; do
    work=$root/build/gf/unit/lanes$lanes
    mkdir -p "$work"
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --x-assign unique --x-initial unique -GLANES=$lanes \
        --top-module grid_fit_tb --Mdir "$work" -o grid_fit_tb \
        rtl/mac_lane.sv rtl/recip_unit.sv rtl/gf_fpu.sv rtl/gf_feature.sv rtl/grid_fit.sv \
        tb/unit/grid_fit/grid_fit_tb.sv > "$work/build.log"
done

echo "$runs" | while read -r lanes args; do
    [ -n "$lanes" ] || continue
    work=$root/build/gf/unit/lanes$lanes
    name=$(echo "lanes$lanes $args" | tr -d '+' | tr ' =' '_-')
    # Registers start from random values
    if "$work/grid_fit_tb" $args +verilator+rand+reset+2 +verilator+seed+5 > "$root/build/gf/unit/$name.log" 2>&1 \
        && grep -q "^BENCH PASS" "$root/build/gf/unit/$name.log" \
        && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" "$root/build/gf/unit/$name.log"; then
        echo "pass lanes $lanes $args"
    else
        echo "FAIL lanes $lanes $args (see build/gf/unit/$name.log)"
        echo fail >> "$root/build/gf/unit/failed"
    fi
done
if [ -f "$root/build/gf/unit/failed" ]; then
    rm -f "$root/build/gf/unit/failed"
    exit 1
fi
