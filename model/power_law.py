# =============================================================================
# power_law.py : table index function and default weak-scatter table
# =============================================================================
import numpy as np

# -----------------------------------------------------------------------------
# Default spectrum
# -----------------------------------------------------------------------------
SPECTRAL_INDEX = 11.0 / 3.0
OUTER_WAVENUMBER = 1.0
FRESNEL_WAVENUMBER = 5.0
PHASE_SCALE = 60000.0

# phase LSB is 2^-16 turn, log-amplitude LSB is 2^-12 neper
LOGAMP_PER_PHASE = 4096.0 * 2.0 * np.pi / 65536.0


def table_index(kx, ky):
    """Table address for wavenumber (kx, ky), each 0 to 63 (mod 64)."""
    kx = np.asarray(kx)
    ky = np.asarray(ky)
    signed_x = np.where(kx >= 32, kx - 64, kx)
    signed_y = np.where(ky >= 32, ky - 64, ky)
    square = signed_x * signed_x + signed_y * signed_y
    return _index_of_square(square)


def _index_of_square(square):
    square = np.asarray(square, dtype=np.int64)
    exponent = np.zeros_like(square)
    for bit in range(6, 12):
        exponent = np.where(square >= (1 << bit), bit, exponent)
    mantissa = (square >> np.maximum(exponent - 5, 0)) & 31
    return np.where(square < 64, square, 64 + (exponent - 6) * 32 + mantissa)


def index_square(index):
    """Centre of the range of kx^2 + ky^2 that one table address covers."""
    if index < 64:
        return float(index)
    exponent = 6 + (index - 64) // 32
    mantissa = (index - 64) % 32
    step = 1 << (exponent - 5)
    return float((1 << exponent) + mantissa * step) + (step - 1) / 2.0


def _pack(phase, logamp):
    return ((int(phase) & 0xFFFF) << 16) | (int(logamp) & 0xFFFF)


def default_table():
    """256 words, phase weight in bits 31:16 and log-amplitude weight in 15:0."""
    words = []
    for index in range(256):
        square = index_square(index)
        if square == 0.0:
            words.append(0)
            continue
        amplitude = (square + OUTER_WAVENUMBER**2) ** (-SPECTRAL_INDEX / 4.0)
        fresnel = square / FRESNEL_WAVENUMBER**2
        phase = PHASE_SCALE * amplitude * np.cos(fresnel)
        logamp = PHASE_SCALE * LOGAMP_PER_PHASE * amplitude * np.sin(fresnel)
        words.append(_pack(round(phase), round(logamp)))
    return words


# -----------------------------------------------------------------------------
# Saturating table
# -----------------------------------------------------------------------------
# A flat disc of phase weight, far louder than the scaling rule of the
# generator chapter allows. The row pass then spreads its outputs over the
# whole store range, so some store points saturate and some land just inside
# the negative limit, and the field saturation shows in the same tiles.
SATURATING_WEIGHT = 32000
SATURATING_SQUARE = 450.0


def saturating_table():
    """256 words: phase weight SATURATING_WEIGHT up to q2 = SATURATING_SQUARE, else 0."""
    words = []
    for index in range(256):
        square = index_square(index)
        if square == 0.0 or square > SATURATING_SQUARE:
            words.append(0)
        else:
            words.append(_pack(SATURATING_WEIGHT, 0))
    return words
