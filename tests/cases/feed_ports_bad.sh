#!/bin/bash
# ==============================================================================
# feed_ports_bad.sh : through port check with a fast sign-off driver
# ==============================================================================
# The slew part must fail when sign-off's driver gives the through inputs a
# fast edge. The case copies the functional constraints with the inverter's
# input edges set to 0 ps.
set -euo pipefail

bad=build/scripts/feed_ports_bad
rm -rf "$bad"
mkdir -p "$bad"
sed -E 's/^( *)set feed_edges .*$/\1set feed_edges {0 0}/' constraints/tuba_interp.func.sdc > "$bad/tuba_interp.func.sdc"
if ! grep -q '^ *set feed_edges {0 0}$' "$bad/tuba_interp.func.sdc"; then
    echo "feed_ports_bad: the constraints hold no feed_edges line to replace"
    exit 1
fi

if SDC="$bad/tuba_interp.func.sdc" PART=slew CORNER=slow \
       sta -no_init -threads 2 -exit scripts/feed_ports.tcl > "$bad/feed_ports.log" 2>&1; then
    echo "feed_ports_bad: the check passed with 0 ps input edges"
    exit 1
fi
if ! grep -q "^feed_ports FAIL slow slew: [0-9]* through inputs below" "$bad/feed_ports.log"; then
    echo "feed_ports_bad: the check failed, but not on the slew"
    tail -3 "$bad/feed_ports.log"
    exit 1
fi
echo "feed_ports_bad: the check fails with 0 ps input edges: $(grep '^feed_ports slow slew' "$bad/feed_ports.log")"
