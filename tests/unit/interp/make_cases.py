#!/usr/bin/env python3
# ============================================================================
# make_cases.py : stimulus and expected ports for the interpolator test
# ============================================================================
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import interpolator as model  # noqa: E402

INSTANCE = 2
RESET_CYCLES = 16
COMMIT_GAP = 8
MAX_ROW_OFFSET = 45 * 256


# ----------------------------------------------------------------------------
# Port sequence
# ----------------------------------------------------------------------------
class Sequence:

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cycles = []
        self.row = 0
        self.col = 0
        self.newest = 0
        self.valid = 0
        self.row_step = 0
        self.col_step = 0

    def idle_ports(self):
        return dict(rst_n=1, inst_id=INSTANCE,
                    tw_valid=0, tw_slot=0, tw_bank=0, tw_addr=0, tw_data=0,
                    dr_valid=self.valid, dr_row=self.row, dr_col=self.col, dr_newest=self.newest,
                    icfg_valid=0, icfg_inst=0, icfg_elem=0, icfg_row=0, icfg_col=0)

    def cycle(self, **fields):
        ports = self.idle_ports()
        ports.update(fields)
        self.cycles.append(ports)
        self.row = (self.row + self.row_step) % model.ROW_SPAN
        self.col = (self.col + self.col_step) % model.COLUMN_SPAN

    def random_word(self):
        return self.random.getrandbits(128)

    def random_offset(self, row_limit=MAX_ROW_OFFSET):
        return self.random.randint(0, row_limit), self.random.randint(0, model.COLUMN_SPAN - 1)

    def config(self, element, row, col, instance=INSTANCE):
        return dict(icfg_valid=1, icfg_inst=instance, icfg_elem=element, icfg_row=row, icfg_col=col)

    # one slot, bank by bank, with offset writes mixed in
    def write_slot(self, slot, configs=()):
        configs = list(configs)
        words = [(bank, address) for bank in range(model.BANKS) for address in range(192)]
        self.random.shuffle(words)
        for bank, address in words:
            fields = dict(tw_valid=1, tw_slot=slot, tw_bank=bank, tw_addr=address, tw_data=self.random_word())
            if configs and self.random.random() < 0.05:
                fields.update(configs.pop())
            self.cycle(**fields)
        for fields in configs:
            self.cycle(**fields)

    def commit(self, newest):
        self.newest = newest
        self.valid = 1
        for _ in range(COMMIT_GAP):
            self.cycle()

    def reset(self):
        for _ in range(RESET_CYCLES):
            self.cycle(rst_n=0, tw_valid=1, tw_slot=0, tw_bank=self.random.randint(0, 3),
                       tw_addr=self.random.randint(0, 191), tw_data=self.random_word(),
                       **self.config(self.random.randint(0, 15), *self.random_offset()))


def build(seed):
    sequence = Sequence(seed)
    pick = sequence.random

    # reset, then slots 0 and 1 with the window closed
    sequence.reset()
    offsets = [sequence.config(element, *sequence.random_offset()) for element in range(model.ELEMENTS)]
    offsets += [sequence.config(3, 0x3FFF, 0x3FFF, instance=1),
                sequence.config(model.ELEMENTS + 4, 0x1234, 0x0567),
                sequence.config(model.ELEMENTS, 0x2345, 0x0678)]
    sequence.write_slot(0, offsets[:8])
    sequence.write_slot(1, offsets[8:])

    # read slots 0 and 1 while slot 2 is written, drifting into clamps
    sequence.row = 0
    sequence.col = 62 * 256
    sequence.row_step = 17
    sequence.col_step = -23 % model.COLUMN_SPAN
    sequence.commit(1)
    sequence.write_slot(2)

    # clear the underrun bit, once from another instance
    sequence.row_step = 0
    sequence.row = 2 * 256
    for _ in range(40):
        sequence.cycle()
    sequence.cycle(**sequence.config(31, 0, 0, instance=0))
    for _ in range(20):
        sequence.cycle()
    sequence.cycle(**sequence.config(31, 0, 0))
    for _ in range(20):
        sequence.cycle()

    # rewrite slot 0 while slots 1 and 2 are read, past row 143
    sequence.row = 50 * 256 + 77
    sequence.row_step = 29
    sequence.col_step = 41
    sequence.commit(2)
    sequence.write_slot(0)

    # slots 2 and 0 readable, row 143 next to row 0
    sequence.row = 120 * 256 + 3
    sequence.row_step = 13
    sequence.col_step = -7 % model.COLUMN_SPAN
    sequence.commit(0)
    for _ in range(600):
        sequence.cycle()

    # random positions, window and offsets, with no writes
    sequence.row_step = 0
    sequence.col_step = 0
    for _ in range(1500):
        if pick.random() < 0.02:
            sequence.newest = pick.randint(0, 2)
        if pick.random() < 0.03:
            sequence.valid ^= 1
        sequence.row = pick.randint(0, model.ROW_SPAN - 1)
        sequence.col = pick.randint(0, model.COLUMN_SPAN - 1)
        fields = {}
        if pick.random() < 0.05:
            fields = sequence.config(pick.randint(0, 31), *sequence.random_offset(0x3FFF), instance=pick.randint(0, 3))
        sequence.cycle(**fields)

    # reset in mid-traffic, with a word still in the input register
    row, column = 61, sequence.col // 256
    macro, address, _ = model.locate(row, column)
    sequence.cycle(tw_valid=1, tw_slot=macro // 4, tw_bank=macro % 4, tw_addr=address,
                   tw_data=sequence.random_word())
    sequence.reset()
    sequence.valid = 1
    sequence.newest = 2
    sequence.row = 60 * 256
    sequence.row_step = 31
    sequence.col_step = 19
    for _ in range(300):
        sequence.cycle()
    return sequence.cycles


# ----------------------------------------------------------------------------
# Expected ports
# ----------------------------------------------------------------------------
def check_model():
    seen = set()
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            macro, address, point = model.locate(row, column)
            assert address < 192 and (macro, address, point) not in seen
            seen.add((macro, address, point))
            rows, word_column = model.word_rows(macro // 4, macro % 4, address)
            assert rows[point] == row and word_column == column
    assert model.bilinear(-32768, -32768, -32768, -32768, 255, 255) == -32768
    assert model.bilinear(32767, 32767, 32767, 32767, 128, 128) == 32767


def write(cycles, stimulus_path, expected_path):
    partition = model.Partition()
    with open(stimulus_path, 'w') as stimulus, open(expected_path, 'w') as expected:
        for ports in cycles:
            stimulus.write('%x %x %x %x %x %02x %032x %x %04x %04x %x %x %x %02x %04x %04x\n' % (
                ports['rst_n'], ports['inst_id'],
                ports['tw_valid'], ports['tw_slot'], ports['tw_bank'], ports['tw_addr'], ports['tw_data'],
                ports['dr_valid'], ports['dr_row'], ports['dr_col'], ports['dr_newest'],
                ports['icfg_valid'], ports['icfg_inst'], ports['icfg_elem'], ports['icfg_row'],
                ports['icfg_col']))
            out = partition.step(ports)
            known = out['coef_i'] is not None
            expected.write('%x %02x %x %04x %04x %x\n' % (
                out['coef_valid'], out['coef_elem'], int(known),
                (out['coef_i'] or 0) & 0xFFFF, (out['coef_q'] or 0) & 0xFFFF, out['ist_underrun']))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--name', default='interp_mixed')
    arguments = parser.parse_args()

    check_model()
    cycles = build(arguments.seed)
    cases = ROOT / 'tests' / 'cases'
    write(cycles, cases / (arguments.name + '.stim'), cases / (arguments.name + '.expect'))


if __name__ == '__main__':
    main()
