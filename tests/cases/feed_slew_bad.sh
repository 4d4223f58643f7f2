#!/bin/bash
# ==============================================================================
# feed_slew_bad.sh : through input slew with a strong driver
# ==============================================================================
# The slew check must fail when the through inputs are driven with a fast edge.
# The case copies the functional constraints with the inverter's input edges
# set to 0 ps.
set -euo pipefail

bad=build/scripts/feed_slew_bad
rm -rf "$bad"
mkdir -p "$bad"
sed -E 's/^set feed_edges .*$/set feed_edges {0 0}/' constraints/tuba_interp.func.sdc > "$bad/tuba_interp.func.sdc"
if ! grep -q '^set feed_edges {0 0}$' "$bad/tuba_interp.func.sdc"; then
    echo "feed_slew_bad: the constraints hold no feed_edges line to replace"
    exit 1
fi

if SDC="$bad/tuba_interp.func.sdc" CORNER=slow VIEW_DIR=build/tuba_interp/views \
       sta -no_init -threads 2 -exit scripts/feed_slew.tcl > "$bad/feed_slew.log" 2>&1; then
    echo "feed_slew_bad: the check passed with 0 ps input edges"
    exit 1
fi
if ! grep -q "^feed_slew FAIL slow: [0-9]* through inputs below" "$bad/feed_slew.log"; then
    echo "feed_slew_bad: the check failed, but not on the slew"
    tail -3 "$bad/feed_slew.log"
    exit 1
fi
echo "feed_slew_bad: the check fails with 0 ps input edges: $(grep '^feed_slew slow' "$bad/feed_slew.log")"
