#!/bin/bash
# ==============================================================================
# bad_feedthrough.sh : flat timing with one slow feedthrough lane
# ==============================================================================
set -uo pipefail

log=build/scripts/bad_feedthrough.log
mkdir -p build/scripts
CORNER=slow FLAT_FAULT=tests/cases/feedthrough_slow_lane.tcl sta -no_init -threads 2 -exit scripts/flat_timing.tcl \
    > "$log" 2>&1
status=$?
sed -n '/^flat_timing \(PASS\|FAIL\) /,/^                       flat/p' "$log"

# The check must name the lane in its through path and in the half hop that
# the lane's buffer drives.
grep -q '^planted fault: ' "$log" || { echo "bad_feedthrough: nothing was planted"; exit 1; }
grep -q '^    u_interp1 east 13: through [0-9.]* ps' "$log" || { echo "bad_feedthrough: the slow lane was not listed"; exit 1; }
grep -q '^    u_interp1: [0-9]* through paths over ' "$log" || { echo "bad_feedthrough: the through path passed"; exit 1; }
grep -q '^    u_interp1: [0-9]* half hops over ' "$log" || { echo "bad_feedthrough: the half hop passed"; exit 1; }
[ $status -ne 0 ] || { echo "bad_feedthrough: the script passed"; exit 1; }
echo "bad_feedthrough: the feedthrough check fails on the slow lane in u_interp1"
