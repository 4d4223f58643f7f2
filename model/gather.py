# ============================================================================
# gather.py : word gather model for the segment banks
# ============================================================================
"""Points of a segment packed into 128-bit bank words, in broadcast order."""

import numpy as np

from model import gain

SEGMENT_ROWS = 48
COLUMNS = 64


def place(row, column):
    """Bank, word address and point of a segment row and column."""
    bank = 2 * (row % 2) + (column % 2)
    address = (column // 2) * 6 + row // 8
    point = (row // 2) % 4
    return bank, address, point


def pack_point(i, q):
    """32-bit point, I in bits 31:16 and Q in bits 15:0."""
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def convert_segment(segment):
    """(48, 64, 2) array of (phase, logamp) to (48, 64, 2) array of (I, Q)."""
    segment = np.asarray(segment, dtype=np.int64)
    i_out, q_out = gain.convert_array(segment[:, :, 0].ravel(), segment[:, :, 1].ravel())
    return np.stack([i_out.reshape(SEGMENT_ROWS, COLUMNS), q_out.reshape(SEGMENT_ROWS, COLUMNS)], axis=2)


def segment_words(gains):
    """Words of one segment as (bank, address, data, last) in the order they
    leave the gather: by column, and within a column on rows 6 and 7 of each
    group of eight rows."""
    words = []
    for column in range(COLUMNS):
        for group in range(SEGMENT_ROWS // 8):
            for parity in range(2):
                rows = [8 * group + 2 * point + parity for point in range(4)]
                data = 0
                for point, row in enumerate(rows):
                    data |= pack_point(*gains[row, column]) << (32 * point)
                bank, address, _ = place(rows[-1], column)
                last = column == COLUMNS - 1 and rows[-1] == SEGMENT_ROWS - 1
                words.append((bank, address, data, last))
    return words
