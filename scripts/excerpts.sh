#!/usr/bin/env bash
# ============================================================================
# excerpts.sh : short excerpts of the strip's reports, for the records
# ============================================================================
# Usage: scripts/excerpts.sh RUN OUT_DIR
# Copies, from build/, the worst setup path at SS and the worst hold path at
# FF of the strip's sign-off run, the summaries of flat timing and the bus
# plan, the global router's last congestion table and the floorplan's
# utilization, each under a line that names RUN and the report it comes
# from. A missing report fails the script.
set -euo pipefail
[ $# -eq 2 ] || { echo "usage: $0 RUN OUT_DIR" >&2; exit 2; }
run="$1"
out="$2"
mkdir -p "$out"
need() {
    [ -s "$1" ] || { echo "excerpts: no report $1" >&2; exit 1; }
}
head_line() {
    echo "# $run: $1 (excerpt made by scripts/excerpts.sh)"
}
first_path() {
    need "$1"
    awk '/^Startpoint/{n++} n==1' "$1" | sed -n '1,/slack/p'
}
timing=build/signoff/tuba_sfg/timing/func
{ head_line "worst setup path, functional mode, SS, $timing/SS/setup.rpt"; first_path $timing/SS/setup.rpt; } > "$out/setup_SS.txt"
{ head_line "worst hold path, functional mode, FF, $timing/FF/hold.rpt"; first_path $timing/FF/hold.rpt; } > "$out/hold_FF.txt"
{
    head_line "flat timing summaries, build/scripts/flat_timing_*.log"
    for corner in slow fast; do
        need build/scripts/flat_timing_$corner.log
        sed -n '/^flat_timing /,/^    crossing/p' build/scripts/flat_timing_$corner.log
        sed -n '/^    level     clock pin/,$p' build/scripts/flat_timing_$corner.log
    done
} > "$out/flat_timing.txt"
need build/scripts/bus_plan.log
{ head_line "bus plan, build/scripts/bus_plan.log"; grep -A3 "^bus_plan " build/scripts/bus_plan.log; } > "$out/bus_plan.txt"
need build/tuba_sfg/groute.log
need build/tuba_sfg/utilization.log
{
    head_line "global route and floorplan, build/tuba_sfg/groute.log and utilization.log"
    awk '/GRT-0096/{n++; block=""} n{block=block $0 "\n"} /^Total +[0-9]/{if (n) last=block} END{printf "%s", last}' build/tuba_sfg/groute.log
    grep -E "^groute " build/tuba_sfg/groute.log | tail -1
    grep -E "^utilization" build/tuba_sfg/utilization.log
} > "$out/route_and_utilization.txt"
echo "excerpts: $(ls "$out" | wc -l) files in $out"
