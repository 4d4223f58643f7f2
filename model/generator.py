# =============================================================================
# generator.py : bit-accurate model of the tuba_gen partition
# =============================================================================
import numpy as np

from model.power_law import default_table, table_index

__all__ = [
    "default_table",
    "table_index",
    "noise",
    "shape",
    "ifft64",
    "tile_field",
    "generate_segments",
    "segment_stream",
]

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
SIZE = 64
SEGMENT_ROWS = 48
FADE_ROWS = 16

ROTATIONS = (13, 15, 26, 6, 17, 29, 16, 24)
KEY_PARITY = 0x1BD11BDA
ROUNDS = 13

SHAPER_SHIFT = 10
ROW_SHIFT = 1
COLUMN_SHIFT = 0
STORE_BITS = 16
PHASE_BITS = 18
LOGAMP_BITS = 14
IFFT_BITS = 20
TWIDDLE_ONE = 1 << 14
FADE_ONE = 1 << 16

MASK32 = np.uint64(0xFFFFFFFF)


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def _round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def _bit_reverse(value, bits):
    result = 0
    for bit in range(bits):
        if value & (1 << bit):
            result |= 1 << (bits - 1 - bit)
    return result


BIT_REVERSE = np.array([_bit_reverse(i, 6) for i in range(SIZE)])

# -----------------------------------------------------------------------------
# Noise source
# -----------------------------------------------------------------------------
def _rotate_left(word, amount):
    return ((word << np.uint64(amount)) | (word >> np.uint64(32 - amount))) & MASK32


def hash_words(seed, tile, counter):
    """ARX hash (Threefry-2x32 round structure, 13 rounds) of counter values.

    The key is (seed, tile) and the counter is (counter, 0). Returns two
    uint64 arrays holding the 32-bit output words.
    """
    key = [seed & 0xFFFFFFFF, tile & 0xFFFFFFFF]
    key.append(KEY_PARITY ^ key[0] ^ key[1])
    key = [np.uint64(word) for word in key]
    x0 = (np.asarray(counter, dtype=np.uint64) + key[0]) & MASK32
    x1 = (np.zeros_like(x0) + key[1]) & MASK32
    for round_number in range(ROUNDS):
        x0 = (x0 + x1) & MASK32
        x1 = _rotate_left(x1, ROTATIONS[round_number % 8]) ^ x0
        if round_number % 4 == 3:
            injection = round_number // 4 + 1
            x0 = (x0 + key[injection % 3]) & MASK32
            x1 = (x1 + key[(injection + 1) % 3] + np.uint64(injection)) & MASK32
    return x0, x1


def _byte_sum(word):
    total = np.zeros(word.shape, dtype=np.int64)
    for byte in range(4):
        total += ((word >> np.uint64(8 * byte)) & np.uint64(0xFF)).astype(np.int64)
    return total


def noise(seed, tile):
    """Hermitian complex noise S[ky, kx] as two int64 arrays (real, imaginary)."""
    ky, kx = np.meshgrid(np.arange(SIZE), np.arange(SIZE), indexing="ij")
    index = ky * SIZE + kx
    conjugate_index = ((SIZE - ky) % SIZE) * SIZE + (SIZE - kx) % SIZE
    canonical = np.minimum(index, conjugate_index)
    x0, x1 = hash_words(seed, tile, canonical)
    real = _byte_sum(x0) - 510
    imaginary = _byte_sum(x1) - 510
    imaginary = np.where(conjugate_index < index, -imaginary, imaginary)
    imaginary = np.where(conjugate_index == index, 0, imaginary)
    return real, imaginary


# -----------------------------------------------------------------------------
# Spectrum shaper
# -----------------------------------------------------------------------------
def _split_weights(table):
    words = np.asarray(table, dtype=np.int64) & 0xFFFFFFFF
    phase = (words >> 16) & 0xFFFF
    logamp = words & 0xFFFF
    phase = np.where(phase >= 0x8000, phase - 0x10000, phase)
    logamp = np.where(logamp >= 0x8000, logamp - 0x10000, logamp)
    return phase, logamp


def shape(table, real, imaginary):
    """X = (w_phase + j w_logamp) S, rounded to 16 bits (never saturates)."""
    ky, kx = np.meshgrid(np.arange(SIZE), np.arange(SIZE), indexing="ij")
    index = table_index(kx, ky)
    phase_weight, logamp_weight = _split_weights(table)
    weight_phase = phase_weight[index]
    weight_logamp = logamp_weight[index]
    x_real = weight_phase * real - weight_logamp * imaginary
    x_imaginary = weight_phase * imaginary + weight_logamp * real
    return _round_shift(x_real, SHAPER_SHIFT), _round_shift(x_imaginary, SHAPER_SHIFT)


# -----------------------------------------------------------------------------
# 64-point inverse FFT
# -----------------------------------------------------------------------------
def _twiddle_table(points):
    angle = 2.0 * np.pi * np.arange(points) / points
    cosine = np.round(np.cos(angle) * TWIDDLE_ONE).astype(np.int64)
    sine = np.round(np.sin(angle) * TWIDDLE_ONE).astype(np.int64)
    return cosine, sine


TWIDDLE_16 = _twiddle_table(16)
TWIDDLE_64 = _twiddle_table(64)
POSITIONS = np.arange(SIZE)
EXPONENT_16 = ((((POSITIONS >> 2) & 1) << 1) | ((POSITIONS >> 3) & 1)) * (POSITIONS & 3)
EXPONENT_64 = ((((POSITIONS >> 4) & 1) << 1) | ((POSITIONS >> 5) & 1)) * (POSITIONS & 15)

# butterfly distance, trivial rotation, saturated to IFFT_BITS
STAGES = (
    (1, False, False),
    (2, True, False),
    (4, False, False),
    (8, True, True),
    (16, False, True),
    (32, True, True),
)


def _twiddle(real, imaginary, table, exponent, saturate):
    cosine = table[0][exponent]
    sine = table[1][exponent]
    out_real = (real * cosine - imaginary * sine + (1 << 13)) >> 14
    out_imaginary = (real * sine + imaginary * cosine + (1 << 13)) >> 14
    if saturate:
        out_real = _saturate(out_real, IFFT_BITS)
        out_imaginary = _saturate(out_imaginary, IFFT_BITS)
    return out_real, out_imaginary


def ifft64(real, imaginary):
    """Fixed-point inverse DFT along the last axis, natural order in and out.

    The arithmetic follows the pipeline exactly: input in bit-reversed order,
    radix-2^2 decimation in time, no scaling, and saturation to 20 bits from
    the fourth butterfly on. Output equals the unnormalised inverse DFT.
    """
    real = np.array(real, dtype=np.int64)[..., BIT_REVERSE]
    imaginary = np.array(imaginary, dtype=np.int64)[..., BIT_REVERSE]
    for distance, rotate, saturate in STAGES:
        if distance == 4:
            real, imaginary = _twiddle(real, imaginary, TWIDDLE_16, EXPONENT_16, False)
        if distance == 16:
            real, imaginary = _twiddle(real, imaginary, TWIDDLE_64, EXPONENT_64, True)
        first = (POSITIONS & distance) == 0
        top = POSITIONS[first]
        bottom = top + distance
        a_real = real[..., top]
        a_imaginary = imaginary[..., top]
        b_real = real[..., bottom]
        b_imaginary = imaginary[..., bottom]
        if rotate:
            turn = (top & (distance >> 1)) != 0
            b_real, b_imaginary = (
                np.where(turn, -b_imaginary, b_real),
                np.where(turn, b_real, b_imaginary),
            )
        sum_real = a_real + b_real
        sum_imaginary = a_imaginary + b_imaginary
        difference_real = a_real - b_real
        difference_imaginary = a_imaginary - b_imaginary
        if saturate:
            sum_real = _saturate(sum_real, IFFT_BITS)
            sum_imaginary = _saturate(sum_imaginary, IFFT_BITS)
            difference_real = _saturate(difference_real, IFFT_BITS)
            difference_imaginary = _saturate(difference_imaginary, IFFT_BITS)
        real = real.copy()
        imaginary = imaginary.copy()
        real[..., top] = sum_real
        imaginary[..., top] = sum_imaginary
        real[..., bottom] = difference_real
        imaginary[..., bottom] = difference_imaginary
    return real, imaginary


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
def row_pass(seed, tile, table):
    """Transpose store contents: (real, imaginary)[ky, x], 16-bit each."""
    real, imaginary = noise(seed, tile)
    x_real, x_imaginary = shape(table, real, imaginary)
    y_real, y_imaginary = ifft64(x_real, x_imaginary)
    store_real = _saturate(_round_shift(y_real, ROW_SHIFT), STORE_BITS)
    store_imaginary = _saturate(_round_shift(y_imaginary, ROW_SHIFT), STORE_BITS)
    return store_real, store_imaginary


def tile_field(seed, tile, table):
    """Unblended field of one tile: (phase, logamp)[y, x] in field format.

    Phase is 18-bit signed in 2^-16 turn, log-amplitude 14-bit signed in
    2^-12 neper.
    """
    store_real, store_imaginary = row_pass(seed, tile, table)
    column_real, column_imaginary = ifft64(store_real.T, store_imaginary.T)
    phase = _saturate(_round_shift(column_real, COLUMN_SHIFT), PHASE_BITS).T
    logamp = _saturate(_round_shift(column_imaginary, COLUMN_SHIFT), LOGAMP_BITS).T
    return phase, logamp


# -----------------------------------------------------------------------------
# Crossfade
# -----------------------------------------------------------------------------
FADE_ANGLE = (2 * np.arange(FADE_ROWS) + 1) * np.pi / (4 * FADE_ROWS)
FADE_NEW = np.round(np.sin(FADE_ANGLE) * FADE_ONE).astype(np.int64)
FADE_OLD = np.round(np.cos(FADE_ANGLE) * FADE_ONE).astype(np.int64)


def blend(new, old, bits):
    """Rows 0 to 15 of a tile blended with rows 48 to 63 of the previous one."""
    weight_new = FADE_NEW[:, None]
    weight_old = FADE_OLD[:, None]
    mixed = (new * weight_new + old * weight_old + (FADE_ONE >> 1)) >> 16
    return _saturate(mixed, bits)


def generate_segments(seed, table, count):
    """Segments 0 to count-1 after a start, as int64 arrays [row, column, field].

    Field 0 is the phase (unsigned 16-bit, 2^-16 turn) and field 1 the
    log-amplitude (signed 16-bit, 2^-12 neper).
    """
    table = list(table)
    segments = []
    previous = None
    for tile in range(count):
        phase, logamp = tile_field(seed, tile, table)
        out_phase = phase[:SEGMENT_ROWS].copy()
        out_logamp = logamp[:SEGMENT_ROWS].copy()
        if previous is not None:
            out_phase[:FADE_ROWS] = blend(phase[:FADE_ROWS], previous[0], PHASE_BITS)
            out_logamp[:FADE_ROWS] = blend(logamp[:FADE_ROWS], previous[1], LOGAMP_BITS)
        previous = (phase[SEGMENT_ROWS:], logamp[SEGMENT_ROWS:])
        segment = np.empty((SEGMENT_ROWS, SIZE, 2), dtype=np.int64)
        segment[:, :, 0] = out_phase & 0xFFFF
        segment[:, :, 1] = out_logamp
        segments.append(segment)
    return segments


def segment_stream(segment):
    """The gsmp points of one segment in port order: (phase, logamp, row, col, last)."""
    points = []
    for column in range(SIZE):
        for row in range(SEGMENT_ROWS):
            last = int(row == SEGMENT_ROWS - 1 and column == SIZE - 1)
            points.append((int(segment[row, column, 0]), int(segment[row, column, 1]) & 0xFFFF,
                           row, column, last))
    return points
