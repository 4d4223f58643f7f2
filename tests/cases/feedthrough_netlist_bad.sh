#!/usr/bin/env bash
# ==============================================================================
# feedthrough_netlist_bad.sh : feedthrough monitors on a faulty routed netlist
# ==============================================================================
# The copy of tuba_interp's final netlist swaps the outputs of the repeaters
# of ft_east_out[13] and [14] (tw_data[0] and tw_data[1]) and ties
# ft_east_out[142] (dr_row[0]) low. With the final netlists of tuba_gen and
# tuba_sfg, the workload run must fail with a feedthrough error on each of
# the three lanes at u_interp0 and name no other lane.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/feedthrough_netlist_bad"
rm -rf "$work"
mkdir -p "$work"

for level in tuba_interp tuba_gen tuba_sfg; do
    [ -f "$root/build/$level/final.v" ] || { echo "feedthrough_netlist_bad: FAIL, missing build/$level/final.v"; exit 1; }
done

# ----------------------------------------------------------------------------
# Faulty netlist
# ----------------------------------------------------------------------------
python3 - "$root/build/tuba_interp/final.v" "$work/tuba_interp.v" <<'EOF' || { echo "feedthrough_netlist_bad: FAIL, netlist not written"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()


def repeater(lane):
    pattern = (r"(BUFx12f_ASAP7_75t_\w+\s+\\east_lane\[%d\]\.u_feedthrough\.u_repeater\s*"
               r"\(\.A\(ft_east_in\[%d\]\),\s*\.Y\()ft_east_out\[%d\](\)\);)" % (lane, lane, lane))
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit(f"{len(found)} repeaters found for ft_east_out[{lane}]")
    return found[0]


swapped = {13: 14, 14: 13}
edits = [(repeater(lane), "", f"ft_east_out[{swapped[lane]}]") for lane in swapped]
edits.append((repeater(142), "wire ft_east_tied_142;\n ", "ft_east_tied_142"))
for match, declaration, output in sorted(edits, key=lambda edit: -edit[0].start()):
    text = text[:match.start()] + declaration + match[1] + output + match[2] + text[match.end():]

module = re.search(r"^module\s+tuba_interp\b.*?^endmodule", text, re.M | re.S)
if not module:
    sys.exit("no tuba_interp module")
end = module.end() - len("endmodule")
text = text[:end] + " assign ft_east_out[142] = 1'b0;\n" + text[end:]
open(sys.argv[2], "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
FEEDTHROUGH_WORK="$work/sim" FEEDTHROUGH_RUNS=1 bash "$root/scripts/feedthrough.sh" \
    tuba_interp="$work/tuba_interp.v" tuba_gen="$root/build/tuba_gen/final.v" tuba_sfg="$root/build/tuba_sfg/final.v" \
    > "$work/feedthrough.log" 2>&1
status=$?
log="$work/sim/run_1.log"
grep -E "^(ERROR edge .*feedthrough:|BENCH )" "$log" 2>/dev/null | head -12

if [ $status -eq 0 ]; then
    echo "feedthrough_netlist_bad: FAIL, the monitors passed the faulty netlist"
    exit 1
fi
grep -q "^BENCH FAIL" "$log" 2>/dev/null || { tail -5 "$work/feedthrough.log"; echo "feedthrough_netlist_bad: FAIL, the run gave no verdict"; exit 1; }
for lane in 13 14 142; do
    grep -q "^ERROR edge [0-9]*: feedthrough: u_interp0 ft_east_out\[$lane\] " "$log" || {
        echo "feedthrough_netlist_bad: FAIL, no feedthrough error on u_interp0 ft_east_out[$lane]"; exit 1; }
done
others="$(grep "^ERROR edge .*feedthrough:" "$log" | grep -vE "ft_east_out\[(13|14|142)\] ")"
[ -z "$others" ] || { echo "feedthrough_netlist_bad: FAIL, errors on other lanes:"; echo "$others" | head -5; exit 1; }
echo "feedthrough_netlist_bad: PASS, the gate-level run failed on the two swapped lanes and the tied lane"
