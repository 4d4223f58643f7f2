#!/usr/bin/env bash
# ============================================================================
# run_generator_path.sh : generator partition through the top logic
# ============================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="$root/build/top/unit/generator_path"
mkdir -p "$work"

# A behavioural clock gate stands in for the kit's cell.
cat > "$work/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enabled;
    always_latch if (!CLK) enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
CELL

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module generator_path_tb -Mdir "$work/obj" \
    "$root"/rtl/common/*.sv "$root"/tb/models/*.v "$work/clock_gate_cell.sv" \
    "$root"/rtl/gen/*.sv "$root"/rtl/top/*.sv "$root/tests/unit/top/interpolator_double.sv" \
    "$root/tests/unit/top/generator_path_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

cd "$root"
"$work/obj/Vgenerator_path_tb" +cases="$root/tests/cases" | tee "$work/run.log"
grep -q "GENERATOR PATH TEST PASS" "$work/run.log"
