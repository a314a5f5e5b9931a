#!/bin/sh
# ============================================================================
# run.sh: builds and runs the grid fitter unit testbench at 2, 4 and 6 lanes
# ============================================================================

# The bench compares every case's cycles with tests/cases/grid_fit/cycles_lanes*.expect.
# A change that is meant to alter the cycles is run once as "run.sh cycles", which
# rewrites the three files from the RTL, and they are committed with the change.

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/gf/unit
cd "$root"

# Each run: lanes, then the bench's options
runs="
2
4
6
2 +reset_at=3000 +first=0
2 +reset_at=15000 +first=3
"

mkdir -p "$work"
for lanes in 2 4 6; do
    mkdir -p "$work/lanes$lanes"
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --x-assign unique --x-initial unique -GLANES=$lanes \
        --top-module grid_fit_tb --Mdir "$work/lanes$lanes" -o grid_fit_tb \
        rtl/mac_lane.sv rtl/recip_unit.sv rtl/gf_fpu.sv rtl/gf_feature.sv rtl/grid_fit.sv \
        tb/unit/grid_fit/grid_fit_tb.sv > "$work/lanes$lanes/build.log" 2>&1
done

# Expected cycles, from frames started once the read pipeline has drained
if [ "$1" = cycles ]; then
    for lanes in 2 4 6; do
        if "$work/lanes$lanes/grid_fit_tb" +write_cycles +gap=8 +verilator+rand+reset+2 +verilator+seed+5 \
            > "$work/cycles$lanes.log" 2>&1 \
            && grep -q "^BENCH PASS" "$work/cycles$lanes.log" \
            && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" "$work/cycles$lanes.log"; then
            grep "^wrote" "$work/cycles$lanes.log"
        else
            echo "FAIL lanes $lanes, no cycles written (see build/gf/unit/cycles$lanes.log)"
            exit 1
        fi
    done
    exit 0
fi

: > "$work/passed.$$"
: > "$work/failed.$$"
echo "$runs" | while read -r lanes args; do
    [ -n "$lanes" ] || continue
    name=$(echo "lanes$lanes $args" | tr -d '+' | tr ' =' '_-')
    # Registers start from random values
    if "$work/lanes$lanes/grid_fit_tb" $args +verilator+rand+reset+2 +verilator+seed+5 > "$work/$name.log" 2>&1 \
        && grep -q "^BENCH PASS" "$work/$name.log" \
        && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" "$work/$name.log"; then
        echo "pass lanes $lanes $args"
        echo "$name" >> "$work/passed.$$"
    else
        echo "FAIL lanes $lanes $args (see build/gf/unit/$name.log)"
        echo "$name" >> "$work/failed.$$"
    fi
done

passed=$(wc -l < "$work/passed.$$")
failed=$(wc -l < "$work/failed.$$")
rm -f "$work/passed.$$" "$work/failed.$$"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
