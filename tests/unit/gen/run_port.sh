#!/bin/sh
# ============================================================================
# run_port.sh : build and run the generator port timing bench
# ============================================================================
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/gen/port

cd "$ROOT"
mkdir -p "$BUILD"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module gen_port_tb --Mdir "$BUILD" -o gen_port_tb \
    rtl/common/tuba_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv rtl/common/sram_256x32.sv \
    rtl/gen/*.sv tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
    $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tests/unit/gen/gen_port_tb.sv > "$BUILD/verilator.log" 2>&1 \
    || { tail -20 "$BUILD/verilator.log"; exit 1; }

"$BUILD/gen_port_tb" +test=stop +period_ns=0.889 | tee "$BUILD/stop.log"
[ "$(grep -v '^- ' "$BUILD/stop.log" | tail -1)" = "BENCH PASS" ]
