#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh : strip control outputs known after reset
# ============================================================================
# Usage: scripts/four_state_reset.sh [FILE...]
# Each FILE stands in for the RTL file of the same name, to try a copy.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/sim/reset"
mkdir -p "$work"

fail() {
    echo "FOUR_STATE FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

sources=()
for file in "$root"/rtl/common/tuba_pkg.sv "$root"/rtl/common/clock_gate.sv \
            "$root"/rtl/common/repeater.sv \
            "$root"/rtl/common/sram_*.sv "$root"/rtl/gen/*.sv "$root"/rtl/interp/*.sv \
            "$root"/rtl/top/*.sv; do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            echo "four_state: $(basename "$file") taken from $replacement"
            file="$replacement"
        fi
    done
    sources+=("$file")
done
sources+=("$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram7_256x32.v" \
          "$cell_models" "$root/tests/sim/buffer_cell.sv" "$root/tests/sim/four_state_reset_tb.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
iverilog -g2012 -s four_state_reset_tb -o "$work/strip.vvp" "${sources[@]}" \
    > "$work/build.log" 2>&1 || { grep -v "warning:" "$work/build.log" | grep -iE "error" | head -20; fail "iverilog build"; }

timeout 180 vvp -n "$work/strip.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/run.log"; fail "vvp ended with status $status"; }
grep "^FOUR_STATE ERROR" "$work/run.log" | head -20

# ----------------------------------------------------------------------------
# SRAM wrapper assertions
# ----------------------------------------------------------------------------
# The wrappers assert that read and write enables never meet. At the edges
# before the reset pipeline reaches the partitions the enables are still
# unknown, so those firings are expected. Any firing after that point, or
# any other simulator error, fails the run.
acted=$(sed -n 's/^FOUR_STATE RESET_ACTED \([0-9]*\) ps$/\1/p' "$work/run.log")
[ -n "$acted" ] || fail "no reset point in $work/run.log"

read -r early late other < <(awk -v acted="$acted" '
    /^ERROR:/ && /sram_256x(128|32)\.sv/ { assertion = 1; next }
    /^ERROR:/                            { other++; next }
    assertion && /Time:/ {
        assertion = 0
        if ($2 + 0 <= acted) early++; else late++
    }
    END { printf "%d %d %d\n", early, late, other }
' "$work/run.log")
echo "four_state: $early SRAM assertion firings before reset acted at $acted ps (expected), $late after, $other other errors"

verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
[ "$late" -eq 0 ] || fail "$late SRAM assertion firings after reset acted"
[ "$other" -eq 0 ] || fail "$other simulator errors"
echo "$verdict"
[[ "$verdict" == "FOUR_STATE PASS"* ]]
