#!/bin/sh
# ============================================================================
# run.sh : build and run the interpolator unit test
# ============================================================================
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/interp/unit
CASE=${1:-interp_mixed}
SIMULATOR=${2:-verilator}

cd "$ROOT"
mkdir -p "$BUILD"
python3 tests/unit/interp/make_cases.py --name "$CASE"

# A behavioural buffer stands in for the kit's cell.
cat > "$BUILD/repeater_cell.sv" <<'CELL'
module BUFx12f_ASAP7_75t_L (output logic Y, input logic A);
    assign Y = A;
endmodule
CELL

SOURCES="rtl/common/tuba_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x128.sv
    rtl/common/repeater.sv $BUILD/repeater_cell.sv
    tb/models/fakeram_256x128.v
    $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    $(ls rtl/interp/*.sv) tests/unit/interp/interp_tb.sv"

if [ "$SIMULATOR" = icarus ]; then
    iverilog -g2012 -s interp_tb -o "$BUILD/interp_tb.vvp" $SOURCES > "$BUILD/icarus.log" 2>&1 \
        || { tail -20 "$BUILD/icarus.log"; exit 1; }
    RUN="vvp -n $BUILD/interp_tb.vvp"
else
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module interp_tb --Mdir "$BUILD" -o interp_tb $SOURCES > "$BUILD/verilator.log" 2>&1 \
        || { tail -20 "$BUILD/verilator.log"; exit 1; }
    RUN="$BUILD/interp_tb"
fi

$RUN +stim=tests/cases/$CASE.stim +expect=tests/cases/$CASE.expect | tee "$BUILD/$CASE.$SIMULATOR.log"
grep -q "TEST PASS" "$BUILD/$CASE.$SIMULATOR.log"
