#!/usr/bin/env bash
# ============================================================================
# judge.sh: verdict of a project check against the pending list
# ============================================================================
# Usage: scripts/judge.sh KEY STATUS LOG PASS_LINE
set -u
key=$1
status=$2
log=$3
pass_line=$4

passed=0
if [ "$status" -eq 0 ] && grep -q "$pass_line" "$log"; then
    passed=1
fi

listed=0
if [ -f signoff/pending ] && grep -Eq "^$key([[:space:]]|$)" signoff/pending; then
    listed=1
fi

# A listed miss lets the run pass, and a listed check that passes fails it,
# so that the row is taken out.
if [ $passed -eq 1 ] && [ $listed -eq 1 ]; then
    echo "FAIL $key: listed as pending but passed"
    exit 1
elif [ $passed -eq 1 ]; then
    echo "PASS $key"
elif [ $listed -eq 1 ]; then
    echo "OPEN $key: failed, and is listed as pending"
else
    echo "FAIL $key: see $log"
    tail -5 "$log"
    exit 1
fi
