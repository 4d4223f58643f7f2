# ============================================================================
# top_vectors.py : expected tile words for the top logic test
# ============================================================================
"""Write the words that the generator double's segments 0 to 3 become, one
per line as {bank[3:0], address[7:0], data[127:0]} in hex, last word of each
segment included."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import gather  # noqa: E402


def double_segment(segment):
    points = np.zeros((48, 64, 2), dtype=np.int64)
    for row in range(48):
        for column in range(64):
            points[row, column, 0] = (row * 1103 + column * 4817 + segment * 9973) & 0xFFFF
            points[row, column, 1] = ((row * 613 + column * 2729 + segment * 131) % 40000) - 32768
    return points


def main():
    output = sys.argv[1]
    with open(output, "w") as handle:
        for segment in range(4):
            for bank, address, data, _ in gather.segment_words(gather.convert_segment(double_segment(segment))):
                handle.write(f"{bank:01x}{address:02x}{data:032x}\n")


if __name__ == "__main__":
    main()
