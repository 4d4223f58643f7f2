# ============================================================================
# interpolator.py : bit-accurate model of the interpolator partition
# ============================================================================
import re
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
# ELEMENTS follows the RTL's package, so model and RTL cannot disagree
PACKAGE       = Path(__file__).resolve().parent.parent / "rtl" / "common" / "tuba_pkg.sv"
ELEMENTS      = int(re.search(r"ELEMENTS\s*=\s*(\d+)", PACKAGE.read_text()).group(1))
ROWS          = 144
COLUMNS       = 64
SEGMENT_ROWS  = 48
SLOTS         = 3
BANKS         = 4
MACROS        = SLOTS * BANKS
WORDS         = 256
POINTS        = 4
FRACTION      = 256
ROW_SPAN      = ROWS * FRACTION
COLUMN_SPAN   = COLUMNS * FRACTION
LANE_DEPTH    = 8
UNDERRUN_CLEAR_ELEMENT = 31


# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------
def bank_of(row, column):
    return 2 * (row % 2) + (column % 2)


def slot_of(row):
    return row // SEGMENT_ROWS


def macro_of(slot, bank):
    return 4 * slot + bank


def word_address(row, column):
    return (column // 2) * 6 + (row % SEGMENT_ROWS) // 8


def point_of(row):
    return (row // 2) % 4


def locate(row, column):
    """Macro, word address and point of a stored row and column."""
    macro = macro_of(slot_of(row), bank_of(row, column))
    return macro, word_address(row, column), point_of(row)


def word_rows(slot, bank, address):
    """Rows and column held by one word, point 0 first."""
    column = 2 * (address // 6) + bank % 2
    base = SEGMENT_ROWS * slot + 8 * (address % 6) + bank // 2
    return [base + 2 * point for point in range(POINTS)], column


# ----------------------------------------------------------------------------
# Points and words
# ----------------------------------------------------------------------------
def pack_point(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack_point(value):
    i = (value >> 16) & 0xFFFF
    q = value & 0xFFFF
    return i - 0x10000 * (i >> 15), q - 0x10000 * (q >> 15)


def pack_word(points):
    word = 0
    for index, value in enumerate(points):
        word |= (int(value) & 0xFFFFFFFF) << (32 * index)
    return word


def empty_macros():
    return np.zeros((MACROS, WORDS, POINTS), dtype=np.uint32)


def store(points):
    """Macro contents for a 144 x 64 x 2 array of (I, Q) points."""
    macros = empty_macros()
    for row in range(ROWS):
        for column in range(COLUMNS):
            macro, address, point = locate(row, column)
            macros[macro, address, point] = pack_point(*points[row, column])
    return macros


def read_point(macros, row, column):
    macro, address, point = locate(row, column)
    return unpack_point(int(macros[macro, address, point]))


# ----------------------------------------------------------------------------
# Window, legality and clamp
# ----------------------------------------------------------------------------
def write_slot(newest):
    """Slot being written, None for the unused newest value 3."""
    return (newest + 1) % SLOTS if newest < SLOTS else None


def neighbours(newest, row_position, column_position):
    """Rows, columns and fractions of the four points, and the clamp flag."""
    row = row_position // FRACTION
    row_fraction = row_position % FRACTION
    column = column_position // FRACTION
    column_fraction = column_position % FRACTION
    next_row = (row + 1) % ROWS
    next_column = (column + 1) % COLUMNS

    blocked = write_slot(newest)
    clamped = slot_of(row) == blocked or slot_of(next_row) == blocked
    if clamped:
        last = SEGMENT_ROWS * newest + SEGMENT_ROWS - 1
        row, next_row, row_fraction = last - 1, last, FRACTION

    return row, next_row, row_fraction, column, next_column, column_fraction, clamped


def positions(row_drift, column_drift, row_offset, column_offset):
    return (row_drift + row_offset) % ROW_SPAN, (column_drift + column_offset) % COLUMN_SPAN


# ----------------------------------------------------------------------------
# Bilinear lane
# ----------------------------------------------------------------------------
def bilinear(p00, p01, p10, p11, row_fraction, column_fraction):
    w00 = (FRACTION - row_fraction) * (FRACTION - column_fraction)
    w01 = (FRACTION - row_fraction) * column_fraction
    w10 = row_fraction * (FRACTION - column_fraction)
    w11 = row_fraction * column_fraction
    return (w00 * p00 + w01 * p01 + w10 * p10 + w11 * p11 + 32768) >> 16


def coefficient(macros, newest, row_drift, column_drift, row_offset, column_offset):
    """(I, Q, clamped) of one element, read through the address map."""
    row_position, column_position = positions(row_drift, column_drift, row_offset, column_offset)
    row, next_row, row_fraction, column, next_column, column_fraction, clamped = \
        neighbours(newest, row_position, column_position)

    p00 = read_point(macros, row, column)
    p01 = read_point(macros, row, next_column)
    p10 = read_point(macros, next_row, column)
    p11 = read_point(macros, next_row, next_column)

    result = [bilinear(p00[part], p01[part], p10[part], p11[part], row_fraction, column_fraction)
              for part in range(2)]
    return result[0], result[1], clamped


def coefficient_of_points(points, newest, row_drift, column_drift, row_offset, column_offset):
    """Same result from the 144 x 64 stored points directly."""
    return coefficient(store(points), newest, row_drift, column_drift, row_offset, column_offset)


# ----------------------------------------------------------------------------
# Partition at its ports, one call per clock edge
# ----------------------------------------------------------------------------
class Partition:
    """Port-level timing of tuba_interp.

    step() takes the port values sampled at an edge and returns the output
    ports after that edge. Coefficient data is None where the hardware leaves
    it undefined (coefficients that were in flight at a reset edge).
    """

    def __init__(self, elements=ELEMENTS):
        self.elements = elements
        self.macros = empty_macros()
        self.tile = None
        self.coef = dict(valid=0, elem=0, i=None, q=None)
        self.reset_state()

    def reset_state(self):
        self.instance_id = 0
        self.tile = None
        self.position = dict(valid=0, row=0, col=0, newest=0)
        self.config = None
        self.drift = dict(valid=0, row=0, col=0, newest=0)
        self.turn = 0
        self.table = [(0, 0)] * self.elements
        self.stages = [dict(valid=0, elem=0, data=False)] * (LANE_DEPTH - 1)
        self.underrun = 0
        self.ist_underrun = 0
        self.coef = dict(valid=0, elem=0, i=None, q=None)

    def step(self, ports):
        tile = self.tile
        config = self.config
        stages = list(self.stages)

        # bank read of the coefficient leaving stage 2, before this edge's write
        reading = stages[1]
        if reading['data'] is True:
            if reading['valid']:
                i, q, _ = coefficient(self.macros, reading['newest'], reading['row'], reading['col'],
                                      reading['row_offset'], reading['col_offset'])
            else:
                i, q = 0, 0
            stages[1] = dict(reading, data=(i, q))

        # bank write, also at a reset edge
        if tile is not None:
            for index, value in enumerate(tile['points']):
                if tile['slot'] < SLOTS:
                    self.macros[macro_of(tile['slot'], tile['bank']), tile['addr'], index] = value

        if not ports['rst_n']:
            self.reset_state()
            return self.outputs()

        # output register, lane stages and stage-1 capture
        last = stages[-1]
        data = last['data'] if isinstance(last['data'], tuple) else (None, None)
        new_coef = dict(valid=last['valid'], elem=last['elem'], i=data[0], q=data[1])
        row_offset, col_offset = self.table[self.turn]
        position_row, position_col = positions(self.drift['row'], self.drift['col'], row_offset, col_offset)
        clamped = neighbours(self.drift['newest'], position_row, position_col)[6]
        captured = dict(valid=self.drift['valid'], elem=self.turn, data=True,
                        newest=self.drift['newest'], row=self.drift['row'], col=self.drift['col'],
                        row_offset=row_offset, col_offset=col_offset,
                        clamped=bool(self.drift['valid']) and clamped)
        self.stages = [captured] + stages[:-1]

        # underrun, set by the coefficient leaving stage 2
        selected = config is not None and config['inst'] == self.instance_id
        clear = selected and config['elem'] == UNDERRUN_CLEAR_ELEMENT
        set_now = stages[1].get('clamped', False)
        self.ist_underrun = self.underrun
        self.underrun = 1 if set_now else (0 if clear else self.underrun)

        # element table
        if selected and config['elem'] < self.elements:
            self.table = list(self.table)
            self.table[config['elem']] = (config['row'], config['col'])

        # drift register and turn
        self.drift = dict(self.position)
        self.turn = (self.turn + 1) % self.elements
        self.coef = new_coef

        # input registers
        self.instance_id = ports['inst_id']
        self.position = dict(valid=ports['dr_valid'], row=ports['dr_row'], col=ports['dr_col'],
                             newest=ports['dr_newest'])
        self.tile = None
        if ports['tw_valid']:
            data = ports['tw_data']
            self.tile = dict(slot=ports['tw_slot'], bank=ports['tw_bank'], addr=ports['tw_addr'],
                             points=[(data >> (32 * index)) & 0xFFFFFFFF for index in range(POINTS)])
        self.config = None
        if ports['icfg_valid']:
            self.config = dict(inst=ports['icfg_inst'], elem=ports['icfg_elem'],
                               row=ports['icfg_row'], col=ports['icfg_col'])
        return self.outputs()

    def outputs(self):
        return dict(coef_valid=self.coef['valid'], coef_elem=self.coef['elem'],
                    coef_i=self.coef['i'], coef_q=self.coef['q'], ist_underrun=self.ist_underrun)
