#!/bin/bash
# ==============================================================================
# bad_handoff.sh : interpolator views with three planted faults
# ==============================================================================
set -euo pipefail

good=build/handoff/tuba_interp
bad=build/scripts/bad_handoff/tuba_interp
rm -rf "$bad"
mkdir -p "$bad"
for file in "$good"/*; do
    ln -s "$(realpath "$file")" "$bad/$(basename "$file")"
done

# Faults: the LEF one site narrower, a Liberty pin renamed, a SPEF missing
rm "$bad/tuba_interp.lef" "$bad/tuba_interp_slow.lib" "$bad/tuba_interp_fast.spef"
sed -E 's/^(  SIZE )244 BY/\1243.946 BY/' "$good/tuba_interp.lef" > "$bad/tuba_interp.lef"
sed 's/pin("coef_valid")/pin("coef_ready")/' "$good/tuba_interp_slow.lib" > "$bad/tuba_interp_slow.lib"

# The check must find every fault, and nothing else
set +e
HANDOFF=$(dirname "$bad") HANDOFF_LEVELS=tuba_interp "${PYTHON_EXE:-python3}" scripts/check_handoff.py > "$bad.log" 2>&1
status=$?
set -e
cat "$bad.log"
expected=("LEF size 243.946" "tuba_interp_slow.lib pins and netlist ports differ" "no view tuba_interp_fast.spef")
for fault in "${expected[@]}"; do
    grep -q "$fault" "$bad.log" || { echo "bad_handoff: the check missed: $fault"; exit 1; }
done
if [ $status -eq 0 ] || [ "$(grep -c '^    tuba_interp: ' "$bad.log")" -ne ${#expected[@]} ]; then
    echo "bad_handoff: the check did not fail on exactly the planted faults"
    exit 1
fi
echo "bad_handoff: the check fails on each planted fault"
