#!/usr/bin/env bash
# ============================================================================
# run_top.sh : build and run the top logic test
# ============================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="$root/build/top/unit/top"
mkdir -p "$work"

python3 "$root/tests/unit/top/top_vectors.py" "$work/top_words.hex"

# A behavioural clock gate stands in for the kit's cell.
cat > "$work/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enabled;
    always_latch if (!CLK) enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
CELL

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module top_tb -Mdir "$work/obj" \
    "$root/rtl/common/tuba_pkg.sv" "$root/rtl/common/clock_gate.sv" "$work/clock_gate_cell.sv" \
    "$root"/rtl/top/*.sv "$root/tests/unit/top/generator_double.sv" "$root/tests/unit/top/interpolator_double.sv" "$root/tests/unit/top/top_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/Vtop_tb" +words="$work/top_words.hex" | tee "$work/run.log"
grep -q "TOP TEST PASS" "$work/run.log"
