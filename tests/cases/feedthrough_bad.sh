#!/usr/bin/env bash
# ==============================================================================
# feedthrough_bad.sh : feedthrough monitors on a copy with faulty lanes
# ==============================================================================
# The copy of tuba_interp swaps ft_east_out[13] and [14] (tw_data[0] and
# tw_data[1]) and ties ft_east_out[142] (dr_row[0]) low, in every copy. The
# workload run must fail with a feedthrough message for each of the three
# lanes at u_interp0 and name no other lane.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/feedthrough_bad"
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------
# The partition is renamed and wrapped, so the copy does not depend on how
# the RTL builds its repeaters.
python3 - "$root/rtl/interp/tuba_interp.sv" "$work/tuba_interp.sv" <<'EOF' || { echo "feedthrough_bad: FAIL, copy not written"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"^module\s+tuba_interp\s*\((.*?)\);", text, re.M | re.S)
if not header or not re.search(r"output\s+logic\s*\[217:0\]\s*ft_east_out\b", header[1]):
    sys.exit("no tuba_interp header with ft_east_out[217:0]")
core = text[:header.start()] + re.sub(r"^module\s+tuba_interp\b", "module tuba_interp_core", text[header.start():], count=1, flags=re.M)
wrapper = f"""
module tuba_interp ({header[1]});

    logic [217:0] ft_east_core;

    tuba_interp_core u_core (.*, .ft_east_out (ft_east_core));

    assign ft_east_out = {{ft_east_core[217:143], 1'b0, ft_east_core[141:15],
                          ft_east_core[13], ft_east_core[14], ft_east_core[12:0]}};

endmodule
"""
open(sys.argv[2], "w").write(core + wrapper)
EOF

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
FEEDTHROUGH_WORK="$work/sim" FEEDTHROUGH_RUNS=1 bash "$root/scripts/feedthrough.sh" "$work/tuba_interp.sv" \
    > "$work/feedthrough.log" 2>&1
status=$?
log="$work/sim/run_1.log"
grep -E "^(ERROR edge .*feedthrough:|BENCH )" "$log" 2>/dev/null | head -12

if [ $status -eq 0 ]; then
    echo "feedthrough_bad: FAIL, the monitors passed the faulty copy"
    exit 1
fi
grep -q "^BENCH FAIL" "$log" 2>/dev/null || { tail -5 "$work/feedthrough.log"; echo "feedthrough_bad: FAIL, the run gave no verdict"; exit 1; }
for lane in 13 14 142; do
    grep -q "^ERROR edge [0-9]*: feedthrough: u_interp0 ft_east_out\[$lane\] " "$log" || {
        echo "feedthrough_bad: FAIL, no feedthrough error on u_interp0 ft_east_out[$lane]"; exit 1; }
done
others="$(grep "^ERROR edge .*feedthrough:" "$log" | grep -vE "ft_east_out\[(13|14|142)\] ")"
[ -z "$others" ] || { echo "feedthrough_bad: FAIL, errors on other lanes:"; echo "$others" | head -5; exit 1; }
echo "feedthrough_bad: PASS, the run failed on the two swapped lanes and the tied lane"
