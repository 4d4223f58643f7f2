# ============================================================================
# gain_vectors.py : stimulus and expected gains for the converter test
# ============================================================================
"""Write gain_vectors.hex for gain_tb: one point per line as
{phase[15:0], logamp[15:0], i[15:0], q[15:0]} in hex."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import gain  # noqa: E402


def stimulus(random_count, seed):
    generator = np.random.default_rng(seed)

    # edges: clamp, anchor boundaries, octant and quadrant boundaries
    logamp_edges = [-32768, -32767, -1, 0, 1, 5677, 5678, 5679, 32767]
    logamp_edges += [b - 32768 + d for b in range(0, 39 * 1024, 512) for d in (-1, 0, 1)]
    phase_edges = [0, 1, 0x1FFF, 0x2000, 0x2001, 0x3FFF, 0x4000, 0x6000, 0x7FFF,
                   0x8000, 0xA000, 0xBFFF, 0xC000, 0xE000, 0xFFFF]
    edge_logamp = [a for a in logamp_edges for _ in phase_edges]
    edge_phase = [p for _ in logamp_edges for p in phase_edges]

    # every log-amplitude, every phase at the largest gain, then random
    every = np.arange(-32768, 32768)
    logamp = np.concatenate([edge_logamp, every, np.full(65536, gain.LOGAMP_MAX),
                             generator.integers(-32768, 32768, random_count)])
    phase = np.concatenate([edge_phase, generator.integers(0, 65536, 65536), np.arange(65536),
                            generator.integers(0, 65536, random_count)])
    return phase.astype(np.int64), np.clip(logamp, -32768, 32767).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()

    phase, logamp = stimulus(options.random, options.seed)
    i_out, q_out = gain.convert_array(phase, logamp)
    with open(options.output, "w") as handle:
        for p, a, i, q in zip(phase, logamp, i_out, q_out):
            handle.write(f"{int(p) & 0xFFFF:04x}{int(a) & 0xFFFF:04x}{int(i) & 0xFFFF:04x}{int(q) & 0xFFFF:04x}\n")
    print(f"{len(phase)} points written to {options.output}")


if __name__ == "__main__":
    main()
