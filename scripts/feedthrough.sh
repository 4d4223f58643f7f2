#!/usr/bin/env bash
# ============================================================================
# feedthrough.sh : strip bench with the feedthrough monitors
# ============================================================================
# Usage: scripts/feedthrough.sh [FILE.sv...] [LEVEL=NETLIST...]
# A FILE stands in for the RTL file of the same name, and a LEVEL=NETLIST
# pair for the RTL of that level. FEEDTHROUGH_RUNS lists the runs to make by
# number (1 to 12, as designs/tuba_sfg.json orders them), FEEDTHROUGH_WORK
# names the work folder and FEEDTHROUGH_TIMEOUT bounds each run in seconds.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${FEEDTHROUGH_WORK:-$root/build/sim/feedthrough}"
mkdir -p "$work"
work="$(cd "$work" && pwd)"

fail() {
    echo "FEEDTHROUGH FAIL: $*"
    exit 1
}

for tool in verilator make python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
declare -A netlist
replacements=()
for argument in "$@"; do
    case "$argument" in
        *=*)
            level="${argument%%=*}"
            file="${argument#*=}"
            case "$level" in
                tuba_interp|tuba_gen|tuba_sfg) ;;
                *) fail "unknown level $level" ;;
            esac
            [ -f "$file" ] || fail "missing $file"
            netlist[$level]="$(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
            echo "feedthrough: $level taken from $file"
            ;;
        *)
            [ -f "$argument" ] || fail "missing $argument"
            replacements+=("$(cd "$(dirname "$argument")" && pwd)/$(basename "$argument")")
            ;;
    esac
done

declare -A level_dir=([tuba_interp]=interp [tuba_gen]=gen [tuba_sfg]=top)
rtl_files=("$root"/rtl/common/tuba_pkg.sv "$root"/rtl/common/clock_gate.sv "$root"/rtl/common/repeater.sv
           "$root"/rtl/common/sram_*.sv)
for level in tuba_gen tuba_interp tuba_sfg; do
    if [ -n "${netlist[$level]:-}" ]; then
        rtl_files+=("${netlist[$level]}")
    else
        rtl_files+=("$root"/rtl/"${level_dir[$level]}"/*.sv)
    fi
done

sources=()
for file in "${rtl_files[@]}"; do
    for replacement in "${replacements[@]}"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            echo "feedthrough: $(basename "$file") taken from $replacement"
            file="$replacement"
        fi
    done
    sources+=("$file")
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships Verilog for its RVT cells only, so the LVT and SLVT models are
# renamed copies. Its flop models are UDP tables, which Verilator does not
# run as edge-triggered flops (a gate run made drift registers a cycle late),
# so ORFS's plain flop models and tests/sim's scan flops stand in for them.
# FEEDTHROUGH_BUFFER_DELAY_PS gives the BUFx12f cells that delay, to show
# that the monitors judge a through lane correctly with cell delays. It is
# meant for a synthesized netlist, where the repeaters are the only BUFx12f.
# A delay on every buffer made the runs too slow to finish in 10 minutes.
delay=""
if [ -n "${FEEDTHROUGH_BUFFER_DELAY_PS:-}" ]; then
    delay="#($(awk -v ps="$FEEDTHROUGH_BUFFER_DELAY_PS" 'BEGIN { printf "%.3f", ps / 1000 }')) "
    echo "feedthrough: BUFx12f cells delayed by ${delay% }"
fi
flop_files=("$cell_dir/dff.v" "$root/tests/sim/flop_cells.sv")
flops=""
for file in "${flop_files[@]}"; do
    [ -f "$file" ] || fail "missing $file"
    flops+=" $(awk '/^module/ { print $2 }' "$file" | tr '\n' ' ')"
done
cell_models=()
for kit_file in "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                "${flop_files[@]}"; do
    [ -f "$kit_file" ] || fail "missing $kit_file"
    own=""
    for file in "${flop_files[@]}"; do
        [ "$file" = "$kit_file" ] && own=1
    done
    for flavour in R L SL; do
        model="$work/cells_$(basename "${kit_file%.*}")_$flavour.v"
        awk -v skip="$flops " -v own="$own" -v delay="$delay" '
            /^module/ { dropped = !own && index(skip, " " $2 " ") > 0; repeater = $2 ~ /^BUFx12f_/ }
            repeater && delay != "" { sub(/^[[:space:]]*buf \(/, "\tbuf " delay "(") }
            !dropped { print }
            /^endmodule/ { dropped = 0; repeater = 0 }
        ' "$kit_file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$model" || fail "cell models not written"
        cell_models+=("$model")
    done
done
if [ -n "$delay" ]; then
    grep -q "buf $delay(" "$work"/cells_*INVBUF*_L.v || fail "no BUFx12f delay written"
fi

sources+=("$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram7_256x32.v" "${cell_models[@]}"
          "$root/tb/tuba_sfg_tb.sv" "$root/tests/sim/feedthrough_monitor.sv" "$root/tests/sim/feedthrough_tb.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Peak memory is read where GNU time is installed.
meter() {
    rm -f "$1"
    metered=()
    if [ -x /usr/bin/time ]; then
        metered=(/usr/bin/time -f %M -o "$1")
    fi
}

peak() {
    awk '/^[0-9]+$/ { if ($1 > peak) peak = $1 } END { if (peak) printf ", %d MB peak", peak / 1024 }' "$@" 2> /dev/null
}

# The bench's main process is one coroutine of about 45 MB of C++, which GCC
# did not finish optimising in 40 minutes, so the bench is compiled at -O0.
rm -rf "$work/obj"
built=$SECONDS
meter "$work/verilator.rss"
timeout 1200 "${metered[@]}" verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module feedthrough_tb --prefix Vfeedthrough -o feedthrough --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
    -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { grep -E "%Error" "$work/build.log" | head -20; fail "verilator did not build the bench, see $work/build.log"; }
meter "$work/compiler.rss"
timeout 1800 "${metered[@]}" make -s -C "$work/obj" -f Vfeedthrough.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the bench did not compile, see $work/build.log"; }
echo "feedthrough: bench built in $((SECONDS - built)) s$(peak "$work/verilator.rss" "$work/compiler.rss")"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
' "$root/designs/tuba_sfg.json") || fail "designs/tuba_sfg.json not read"
period="${runs[0]}"
runs=("${runs[@]:1}")
[ ${#runs[@]} -gt 0 ] || fail "no runs in designs/tuba_sfg.json"
selected="${FEEDTHROUGH_RUNS:-$(seq -s ' ' 1 ${#runs[@]})}"
run_timeout="${FEEDTHROUGH_TIMEOUT:-600}"
[ "$selected" = "$(seq -s ' ' 1 ${#runs[@]})" ] || echo "feedthrough: runs $selected of 1 to ${#runs[@]} only"

cd "$root"
failed=0
made=0
for number in $selected; do
    plusargs="${runs[$((number - 1))]:-}"
    [ -n "$plusargs" ] || fail "no run $number"
    name="$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/ /,/g')"
    log="$work/run_$number.log"
    started=$SECONDS
    meter "$work/run_$number.rss"
    # shellcheck disable=SC2086
    timeout "$run_timeout" "${metered[@]}" "$work/obj/feedthrough" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    usage="$((SECONDS - started)) s$(peak "$work/run_$number.rss")"
    summary="$(grep "^feedthrough: cycles judged" "$log" | tail -1)"
    verdict="$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)"
    grep "^ERROR edge .*feedthrough:" "$log" | head -8
    made=$((made + 1))
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$summary" ] || ! [[ "$summary" == *"faulty samples 0" ]]; then
        echo "feedthrough: $name FAIL (${verdict:-no verdict}, status $status, $usage), see $log"
        failed=$((failed + 1))
    else
        echo "feedthrough: $name PASS ($usage)"
    fi
    [ -n "$summary" ] && echo "    ${summary#feedthrough: }"
    grep -E "^FIGURE (tile_write|drift_lane|broadcast)_" "$log" | sed 's/^/    /'
done

[ $failed -eq 0 ] || fail "$failed of $made runs"
echo "FEEDTHROUGH PASS: $made runs"
