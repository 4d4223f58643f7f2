#!/bin/bash
# ==============================================================================
# flat_unannotated.sh : flat timing with one net left out of a partition's SPEF
# ==============================================================================
# Flat timing must fail when a driver that joins a net has no parasitics. The
# case copies tuba_interp's slow-corner extraction without its first net.
set -euo pipefail

bad=build/scripts/flat_unannotated
rm -rf "$bad"
mkdir -p "$bad/tuba_interp"
ln -s "$(realpath build/tuba_gen)" "$bad/tuba_gen"
ln -s "$(realpath build/tuba_sfg)" "$bad/tuba_sfg"
ln -s "$(realpath build/tuba_interp/final.v)" "$bad/tuba_interp/final.v"
ln -s "$(realpath build/tuba_interp/views)" "$bad/tuba_interp/views"
awk '$1 == "*D_NET" { count++ } count == 1 && !dropped { if ($1 == "*END") { dropped = 1 } next } { print }' \
    build/tuba_interp/final.spef > "$bad/tuba_interp/final.spef"
dropped=$(awk '$1 == "*D_NET" { print $2; exit }' build/tuba_interp/final.spef)

if FLAT_BUILD="$bad" CORNER=slow sta -no_init -threads 2 -exit scripts/flat_timing.tcl > "$bad/flat.log" 2>&1; then
    echo "flat_unannotated: flat timing passed with net $dropped left out"
    exit 1
fi
if ! grep -qE "^    [1-9][0-9]* drivers unannotated" "$bad/flat.log"; then
    echo "flat_unannotated: flat timing failed, but not on the missing parasitics"
    grep -A3 "^flat_timing" "$bad/flat.log" || true
    exit 1
fi
echo "flat_unannotated: flat timing fails with net $dropped left out of tuba_interp's extraction: $(grep -E '^    [0-9]+ drivers unannotated' "$bad/flat.log")"
