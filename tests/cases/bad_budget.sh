#!/bin/bash
# ==============================================================================
# bad_budget.sh : interpolator parasitics with one slow port net
# ==============================================================================
set -euo pipefail

bad=build/scripts/bad_budget
rm -rf "$bad"
mkdir -p "$bad/tuba_interp/views"
ln -s "$(realpath build/tuba_gen)" "$bad/tuba_gen"
ln -s "$(realpath build/tuba_sfg)" "$bad/tuba_sfg"
ln -s "$(realpath build/tuba_interp/final.v)" "$bad/tuba_interp/final.v"
ln -s "$(realpath build/tuba_interp/views/tuba_interp_slow.lib)" "$bad/tuba_interp/views/tuba_interp_slow.lib"

# Fault: the net behind tw_valid's last pin buffer made 400 times as
# resistive, as if that buffer sat far from its register. Hold cells and
# buffers between the pin and its register are followed to the last one.
awk '
    FNR == NR {
        if ($2 == "tw_valid" && port == "") port = $1
        if ($1 == "*D_NET") net = $2
        if ($1 == "*I" && $3 == "O") { cell = $2; sub(/:.*/, "", cell); driven[cell] = net }
        if ($1 == "*I" && $3 == "I") {
            cell = $2; sub(/:.*/, "", cell)
            loads[net]++
            if ($5 ~ /^(BUF|HB)/) single[net] = cell
        }
        next
    }
    FNR == 1 {
        buffer = single[port]
        while (buffer != "" && loads[driven[buffer]] == 1 && single[driven[buffer]] != "")
            buffer = single[driven[buffer]]
    }
    $1 == "*D_NET" { scaled = 0 }
    $1 == "*CONN" { section = "conn"; print; next }
    section == "conn" && $1 == "*I" && $2 == buffer ":Y" { scaled = 1 }
    $1 == "*RES" { section = "res" }
    $1 == "*END" { section = "" }
    section == "res" && scaled && NF == 4 { $4 = $4 * 400 }
    { print }
' build/tuba_interp/final.spef build/tuba_interp/final.spef > "$bad/tuba_interp/final.spef"
cmp -s build/tuba_interp/final.spef "$bad/tuba_interp/final.spef" && { echo "bad_budget: nothing was planted"; exit 1; }

# The budget check must name the port group in every instance
set +e
CORNER=slow FLAT_BUILD=$bad sta -no_init -threads 2 -exit scripts/flat_timing.tcl > "$bad.log" 2>&1
status=$?
set -e
sed -n '/^flat_timing /,/^                       flat/p' "$bad.log"
for inst in u_interp0 u_interp1 u_interp2 u_interp3; do
    grep -q "^    $inst tw_valid: partition part" "$bad.log" || { echo "bad_budget: $inst tw_valid passed"; exit 1; }
done
[ $status -ne 0 ] || { echo "bad_budget: the script passed"; exit 1; }
echo "bad_budget: the budget check fails on the slow port net in every instance"
