#!/usr/bin/env bash
# ============================================================================
# run_gain.sh : build and run the gain converter test
# ============================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="$root/build/top/unit/gain"
mkdir -p "$work"

python3 "$root/tests/unit/top/gain_vectors.py" "$work/gain_vectors.hex" "$@"

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module gain_tb -Mdir "$work/obj" \
    "$root/rtl/top/sfg_exponential.sv" "$root/rtl/top/sfg_rotator.sv" "$root/rtl/top/sfg_gain.sv" \
    "$root/tests/unit/top/gain_tb.sv" > "$work/build.log" 2>&1

"$work/obj/Vgain_tb" +vectors="$work/gain_vectors.hex" +count="$(wc -l < "$work/gain_vectors.hex")" | tee "$work/run.log"
grep -q "GAIN TEST PASS" "$work/run.log"
