# ============================================================================
# vectors.py : test vectors for the strip testbench
# ============================================================================
"""Writes tests/cases/power_law_table.hex, seed.hex and segments.hex.

    python3 model/vectors.py [--segments 6] [--seed 0x13579BDF] [--output tests/cases]
                             [--table default|saturating]

The files hold plain $readmemh data with no comment line.  power_law_table.hex
has the TABLE_WRITE weights by address, seed.hex the SEED_WRITE value, and
line s * 3072 + r * 64 + c of segments.hex the gain {I, Q} of row r and
column c of segment s after a start, as the gain converter delivers it.
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import gather, generator  # noqa: E402
from model.power_law import saturating_table  # noqa: E402

DEFAULT_SEED = 0x13579BDF
TABLES = {"default": generator.default_table, "saturating": saturating_table}


def table_words(table):
    """TABLE_WRITE data by address."""
    words = []
    for entry in table:
        if isinstance(entry, (tuple, list)):
            phase, logamp = entry
            words.append(((int(phase) & 0xFFFF) << 16) | (int(logamp) & 0xFFFF))
        else:
            words.append(int(entry) & 0xFFFFFFFF)
    return words


def write_lines(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--segments", type=int, default=6)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=DEFAULT_SEED)
    parser.add_argument("--output", default=str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"))
    parser.add_argument("--table", choices=sorted(TABLES), default="default")
    options = parser.parse_args()

    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)

    table = TABLES[options.table]()
    words = table_words(table)
    if len(words) != 256:
        raise SystemExit(f"power-law table has {len(words)} words, 256 expected")

    points = []
    for segment in generator.generate_segments(options.seed, table, options.segments):
        gains = gather.convert_segment(segment)
        for row in range(gather.SEGMENT_ROWS):
            for column in range(gather.COLUMNS):
                points.append(gather.pack_point(*gains[row, column]))

    write_lines(output / "power_law_table.hex", words)
    write_lines(output / "seed.hex", [options.seed])
    write_lines(output / "segments.hex", points)
    print(f"wrote {output / 'power_law_table.hex'} (256 words), {output / 'seed.hex'} "
          f"(seed {options.seed:#010x}) and {output / 'segments.hex'} ({len(points)} points)")


if __name__ == "__main__":
    main()
