#!/usr/bin/env python3
# =============================================================================
# run.py : generator unit test against the reference model
# =============================================================================
# tests/cases/gen_setup.hex and tests/cases/gen_expected.hex are written by
# this script from model/generator.py (default table, seed 0x5EED0001,
# segments 0 to 4). Run it from the repository root.
import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.generator import default_table, generate_segments, ifft64, segment_stream  # noqa: E402

SEED = 0x5EED0001
SEGMENTS = 5
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "gen", "unit")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

SOURCES = [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/gen/gen_multiplier.sv",
    "rtl/gen/gen_frame_view.sv",
    "rtl/gen/gen_config.sv",
    "rtl/gen/gen_sequencer.sv",
    "rtl/gen/gen_noise.sv",
    "rtl/gen/gen_table.sv",
    "rtl/gen/gen_shaper.sv",
    "rtl/gen/gen_ifft_butterfly.sv",
    "rtl/gen/gen_ifft_twiddle.sv",
    "rtl/gen/gen_ifft.sv",
    "rtl/gen/gen_write_queue.sv",
    "rtl/gen/gen_transpose.sv",
    "rtl/gen/gen_crossfade.sv",
    "rtl/gen/tuba_gen.sv",
    "tb/models/fakeram_256x128.v",
    "tb/models/fakeram7_256x32.v",
    os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"),
    "tests/unit/gen/gen_unit_tb.sv",
]


def check_model():
    generator = np.random.default_rng(1)
    real = generator.integers(-300, 300, (16, 64))
    imaginary = generator.integers(-300, 300, (16, 64))
    fixed_real, fixed_imaginary = ifft64(real, imaginary)
    exact = np.fft.ifft(real + 1j * imaginary, axis=-1) * 64
    error = max(np.abs(fixed_real - exact.real).max(), np.abs(fixed_imaginary - exact.imag).max())
    print("model IFFT against floating point: largest error %.2f" % error)
    return error < 8.0


def write_cases():
    table = default_table()
    with open(os.path.join(CASES, "gen_setup.hex"), "w") as setup:
        setup.write("%08x\n" % SEED)
        for word in table:
            setup.write("%08x\n" % word)
    segments = generate_segments(SEED, table, SEGMENTS)
    with open(os.path.join(CASES, "gen_expected.hex"), "w") as expected:
        for segment in segments:
            for phase, logamp, row, column, last in segment_stream(segment):
                word = (phase << 32) | (logamp << 16) | (last << 15) | (row << 8) | column
                expected.write("%012x\n" % word)


def build():
    os.makedirs(BUILD, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--assert", "--top-module", "gen_unit_tb", "-Mdir", BUILD, "-o", "gen_unit_tb",
    ] + SOURCES
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)


def build_icarus():
    os.makedirs(BUILD, exist_ok=True)
    command = ["iverilog", "-g2012", "-s", "gen_unit_tb", "-o", os.path.join(BUILD, "gen_unit_tb.vvp")]
    subprocess.run(command + SOURCES, cwd=ROOT, check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def simulate(expected, icarus):
    plusargs = ["+setup=tests/cases/gen_setup.hex", "+expected=" + expected]
    if icarus:
        command = ["vvp", "-n", os.path.join(BUILD, "gen_unit_tb.vvp")] + plusargs
    else:
        command = [os.path.join(BUILD, "gen_unit_tb")] + plusargs
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = [line for line in lines if line == "UNIT PASS"]
    failed = [line for line in lines if "UNIT FAIL" in line or line.startswith("ERROR")]
    return result.returncode == 0 and bool(passed) and not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", default="tests/cases/gen_expected.hex")
    parser.add_argument("--no-cases", action="store_true", help="keep the case files as they are")
    parser.add_argument("--icarus", action="store_true", help="four-state run in Icarus")
    arguments = parser.parse_args()
    if not check_model():
        return 1
    if not arguments.no_cases:
        write_cases()
    if arguments.icarus:
        build_icarus()
    else:
        build()
    return 0 if simulate(arguments.expected, arguments.icarus) else 1


if __name__ == "__main__":
    sys.exit(main())
