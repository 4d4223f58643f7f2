#!/bin/bash
# ==============================================================================
# bad_view.sh : generator fast view with one hold arc 3 ps short
# ==============================================================================
set -euo pipefail

good=build/handoff/tuba_gen
bad=build/scripts/bad_view/tuba_gen
rm -rf "$bad"
mkdir -p "$bad"
for file in "$good"/*; do
    ln -s "$(realpath "$file")" "$bad/$(basename "$file")"
done

# Fault: the fall hold constraint of gcfg_data[20] 3.0 ps under the good view's
rm "$bad/tuba_gen_fast.lib"
awk '
    /^ *pin\(/ { pin = $0 }
    /timing_type :/ { type = $3 }
    /_constraint\(scalar\)/ { table = $1 }
    pin ~ /"gcfg_data\[20\]"/ && type == "hold_rising;" && table ~ /^fall_constraint/ && /values\(/ {
        match($0, /"[^"]*"/)
        value = substr($0, RSTART + 1, RLENGTH - 2)
        sub(/"[^"]*"/, sprintf("\"%.5f\"", value - 3.0))
        table = ""
        planted++
    }
    { print }
    END { if (planted != 1) exit 1 }
' "$good/tuba_gen_fast.lib" > "$bad/tuba_gen_fast.lib" || { echo "bad_view: nothing was planted"; exit 1; }

# The check must fail on that arc alone
set +e
HANDOFF=$(dirname "$bad") VIEW_LOGS=build/scripts/bad_view/logs VIEW_LEVELS=tuba_gen VIEW_CORNERS=fast \
    "${PYTHON_EXE:-python3}" scripts/check_views.py > "$bad.log" 2>&1
status=$?
set -e
sed -n '/^views /,/^    level /p' "$bad.log"
grep -q "^    tuba_gen fast: hold gcfg_data\[20\] fall: .* -3\.0 ps$" "$bad.log" || { echo "bad_view: the check missed the short hold arc"; exit 1; }
if [ $status -eq 0 ] || [ "$(grep -c '^    tuba_gen fast: ' "$bad.log")" -ne 1 ]; then
    echo "bad_view: the check did not fail on exactly the planted arc"
    exit 1
fi
echo "bad_view: the check fails on the short hold arc"
