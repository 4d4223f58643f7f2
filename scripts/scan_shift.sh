#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain
# ============================================================================
# Usage: scripts/scan_shift.sh [LEVEL=NETLIST...]
# Each pair stands in for the netlist written from the level's placed
# database, to try a copy.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/sim/scan"
mkdir -p "$work"

fail() {
    echo "SCAN_SHIFT FAIL: $*"
    exit 1
}

for tool in openroad yosys verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
declare -A netlist
for pair in "$@"; do
    level="${pair%%=*}"
    file="${pair#*=}"
    [ -f "$file" ] || fail "missing $file"
    netlist[$level]="$(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
    echo "scan_shift: $level netlist taken from $file"
done

levels=()
for level in tuba_interp tuba_gen tuba_sfg; do
    levels+=("$level")
    [ -n "${netlist[$level]:-}" ] && continue
    # The final database by default, SCAN_STAGE=3_place for an earlier look.
    database="$root/build/$level/${SCAN_STAGE:-final}.odb"
    [ -f "$database" ] || fail "missing $database"
    SCAN_DB="$database" SCAN_NETLIST="$work/$level.v" timeout 120 \
        openroad -no_init -exit "$root/scripts/scan_netlist.tcl" > "$work/$level.write.log" 2>&1 \
        || { tail -5 "$work/$level.write.log"; fail "netlist of $level not written"; }
    netlist[$level]="$work/$level.v"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions come from the typical Liberty files of the three flavours. The
# clock gate and the tap cell have none there, so tests/sim supplies them.
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
read_libs=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                 SEQ_${vt}_TT_nldm_220123.lib; do
        [ -f "$lib_dir/asap7sc7p5t_$group" ] || fail "missing $lib_dir/asap7sc7p5t_$group"
        read_libs+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group; "
    done
done
yosys -q -p "$read_libs write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { tail -5 "$work/cells.log"; fail "cell models not written"; }

models=("$work/cells.v" "$root/tests/sim/scan_cells.sv" \
        "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram7_256x32.v")
for file in "${models[@]}" "$root/tests/sim/scan_shift_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Trace, build and shift one level
# ----------------------------------------------------------------------------
run_level() {
    local level="$1"
    local directory="$work/$level"
    local files=("${models[@]}")
    rm -rf "$directory"
    mkdir -p "$directory"
    if [ "$level" = tuba_sfg ]; then
        files+=("${netlist[tuba_interp]}" "${netlist[tuba_gen]}")
    fi
    files+=("${netlist[$level]}")

    python3 "$root/scripts/scan_chains.py" --top "$level" --chains "$directory/chains.hex" \
        "${files[@]}" > "$directory/trace.log" 2>&1
    echo $? > "$directory/trace.status"
    [ -s "$directory/chains.hex" ] || return

    timeout 600 verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
        --timescale 1ns/1ps --top-module scan_shift_tb -DSCAN_DUT="$level" \
        -GCHAINS="$(wc -l < "$directory/chains.hex")" -GCHAIN_FILE="\"$directory/chains.hex\"" \
        -Mdir "$directory/obj" -o shift "${files[@]}" "$root/tests/sim/scan_shift_tb.sv" \
        > "$directory/build.log" 2>&1 || return

    timeout 120 "$directory/obj/shift" +verilator+rand+reset+2 > "$directory/run.log" 2>&1
}

# The top alone takes as long as both partitions, so it builds beside them.
pids=()
if [[ " ${levels[*]} " == *" tuba_sfg "* ]]; then
    run_level tuba_sfg &
    pids+=($!)
fi
( run_level tuba_interp; run_level tuba_gen ) &
pids+=($!)
for pid in "${pids[@]}"; do
    wait "$pid"
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
failed=0
for level in "${levels[@]}"; do
    directory="$work/$level"
    echo "== $level"
    cat "$directory/trace.log" 2>/dev/null
    grep "^SCAN chain" "$directory/run.log" 2>/dev/null
    verdict=$(grep -E "^SCAN (PASS|FAIL)" "$directory/run.log" 2>/dev/null | tail -1)
    reasons=""
    if [ "$(cat "$directory/trace.status" 2>/dev/null)" != 0 ]; then
        reasons="chains not traced cleanly"
    fi
    if [ -z "$verdict" ]; then
        tail -5 "$directory/build.log" "$directory/run.log" 2>/dev/null
        reasons="${reasons:+$reasons, }no simulation verdict"
    elif [[ "$verdict" != "SCAN PASS"* ]]; then
        reasons="${reasons:+$reasons, }simulation ${verdict#SCAN }"
    fi
    if [ -z "$reasons" ]; then
        echo "$level: PASS"
    else
        failed=$((failed + 1))
        echo "$level: FAIL, $reasons"
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#levels[@]} levels"
echo "SCAN_SHIFT PASS: ${levels[*]}"
