# ============================================================================
# gain.py : bit-accurate model of the gain converter
# ============================================================================
"""Gain converter of the top logic, bit for bit as the RTL computes it.

A point (phase in 2^-16 turn, log-amplitude in 2^-12 neper) becomes a complex
gain exp(logamp) * exp(j 2 pi phase) with I and Q in two's complement and 13
fraction bits.

The exponential follows the table-anchored hyperbolic method of Poczekajlo et
al., "A unified integer-only tanh and sigmoid kernel", ICCS 2026, sections 3.2
to 3.4: an anchor vector, six hyperbolic microrotations and a linear final
correction.  Only x + y = cosh + sinh is wanted, and a microrotation maps
x + y to (x + y)(1 +- 2^-k) whatever x - y is.  The anchors are therefore
placed on the asymptote x = y, with x0 + y0 = e^alpha / gain rounded once, so
the two channels are equal and the datapath keeps their sum alone.  A true
(cosh, sinh) anchor at alpha = -7.875 would need 12 integer bits to deliver a
sum of 3.8e-4.

The circular CORDIC uses the same scheme: ten microrotations, then a linear
correction by the residual angle, which is below atan(2^-9).
"""

import math

import numpy as np

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
LOGAMP_MAX = 5678          # exp(5678 / 4096) = 3.99974, so the gain stays below 4
SUM_FRAC = 20              # exponential datapath, unsigned Q2.20
ANGLE_FRAC = 20            # hyperbolic residual angle, Q20 neper
ROTATOR_FRAC = 17          # circular datapath, signed Q3.17
PHASE_GUARD = 7            # circular angle in 2^-23 turn
CORRECTION_FRAC = 18       # residual circular angle, Q18 radian
SUM_DROP = 8               # exponential correction uses total >> 8
VECTOR_DROP = 6            # circular correction uses x >> 6 and y >> 6
QUARTER_PI = 51472         # pi / 4 in Q16
OUTPUT_FRAC = 13

ANCHOR_STEP = 1024         # anchor spacing, 0.25 neper
ANCHOR_COUNT = 38
HYPERBOLIC_SHIFTS = range(4, 10)
CIRCULAR_ITERATIONS = 10

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
HYPERBOLIC_GAIN = math.prod(math.sqrt(1.0 - 2.0 ** (-2 * k)) for k in HYPERBOLIC_SHIFTS)
CIRCULAR_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CIRCULAR_ITERATIONS))


def anchor_angle(index):
    """Centre of anchor interval index, in neper."""
    return -8.0 + 0.25 * index + 0.125


# Both gains are folded into the anchors, so no scaling follows.
ANCHORS = [round(math.exp(anchor_angle(j)) / (HYPERBOLIC_GAIN * CIRCULAR_GAIN) * 2 ** SUM_FRAC)
           for j in range(ANCHOR_COUNT)]
ATANH = [round(math.atanh(2.0 ** -k) * 2 ** ANGLE_FRAC) for k in HYPERBOLIC_SHIFTS]
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** (16 + PHASE_GUARD))
        for i in range(CIRCULAR_ITERATIONS)]


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------
def exponential(logamp):
    """e^logamp / CIRCULAR_GAIN in Q2.20 for signed 16-bit log-amplitudes."""
    x = np.minimum(np.asarray(logamp, dtype=np.int64), LOGAMP_MAX)
    offset = x + 32768
    index = offset >> 10
    residual = (offset & (ANCHOR_STEP - 1)) - ANCHOR_STEP // 2

    total = np.asarray(ANCHORS, dtype=np.int64)[index]
    angle = residual << (ANGLE_FRAC - 12)

    # microrotations, direction from the residual angle
    for shift, step in zip(HYPERBOLIC_SHIFTS, ATANH):
        up = angle >= 0
        total = np.where(up, total + (total >> shift), total - (total >> shift))
        angle = np.where(up, angle - step, angle + step)

    # linear final correction
    return total + ((angle * (total >> SUM_DROP)) >> (ANGLE_FRAC - SUM_DROP))


# ----------------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------------
def rotate(magnitude, phase):
    """Rotate (magnitude, 0) by phase, returning rounded (I, Q)."""
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFF
    quadrant = ((phase + 0x2000) >> 14) & 3
    residual = ((phase + 0x2000) & 0x3FFF) - 0x2000

    x = np.asarray(magnitude, dtype=np.int64) >> (SUM_FRAC - ROTATOR_FRAC)
    y = np.zeros_like(x)
    angle = residual << PHASE_GUARD
    for i, step in enumerate(ATAN):
        up = angle >= 0
        x_next = np.where(up, x - (y >> i), x + (y >> i))
        y = np.where(up, y + (x >> i), y - (x >> i))
        x = x_next
        angle = np.where(up, angle - step, angle + step)

    # linear final correction, angle * pi / 4 being in 2^-20 radian
    radian = (angle * QUARTER_PI) >> (16 + 20 - CORRECTION_FRAC)
    x_next = x - ((radian * (y >> VECTOR_DROP)) >> (CORRECTION_FRAC - VECTOR_DROP))
    y = y + ((radian * (x >> VECTOR_DROP)) >> (CORRECTION_FRAC - VECTOR_DROP))
    x = x_next

    shift = ROTATOR_FRAC - OUTPUT_FRAC
    real = (x + (1 << (shift - 1))) >> shift
    imag = (y + (1 << (shift - 1))) >> shift

    # quarter turns
    i_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [real, -imag, -real], imag)
    q_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [imag, real, -imag], -real)
    return i_out, q_out


# ----------------------------------------------------------------------------
# Converter
# ----------------------------------------------------------------------------
def convert_array(phase, logamp):
    """Vectorised convert: arrays of phase (u16) and log-amplitude (s16)."""
    logamp = np.asarray(logamp, dtype=np.int64)
    logamp = np.where(logamp >= 32768, logamp - 65536, logamp)
    return rotate(exponential(logamp), phase)


def convert(phase_u16, logamp_s16):
    """(phase u16, log-amplitude s16) to (I s16, Q s16)."""
    i_out, q_out = convert_array([phase_u16], [logamp_s16])
    return int(i_out[0]), int(q_out[0])


def reference(phase, logamp):
    """Double-precision gain in output units, with the same clamp."""
    logamp = np.minimum(np.asarray(logamp, dtype=np.float64), LOGAMP_MAX)
    magnitude = np.exp(logamp / 4096.0) * 2 ** OUTPUT_FRAC
    theta = 2 * np.pi * np.asarray(phase, dtype=np.float64) / 65536.0
    return magnitude * np.cos(theta), magnitude * np.sin(theta)


def error_figures(points=1 << 20, seed=1):
    """Maximum and RMS error in output LSB over a dense sweep.

    Every log-amplitude is taken with a random phase, every phase at the
    largest and at a middle log-amplitude, and the rest at random.
    """
    generator = np.random.default_rng(seed)
    logamp = np.arange(-32768, 32768, dtype=np.int64)
    phase = generator.integers(0, 65536, logamp.size)
    every_phase = np.arange(65536, dtype=np.int64)
    extra = points - 3 * 65536
    logamp = np.concatenate([logamp, np.full(65536, LOGAMP_MAX), np.full(65536, 2048),
                             generator.integers(-32768, 32768, extra)])
    phase = np.concatenate([phase, every_phase, every_phase, generator.integers(0, 65536, extra)])

    i_out, q_out = convert_array(phase, logamp)
    i_ref, q_ref = reference(phase, logamp)
    error = np.concatenate([i_out - i_ref, q_out - q_ref])
    return float(np.abs(error).max()), float(np.sqrt(np.mean(error ** 2)))


def largest_error_every_input(low=-8192, high=8192, rows=16):
    """Largest error in output LSB over every phase of every log-amplitude
    from low to high - 1, the range that the generator presents."""
    every_phase = np.arange(65536, dtype=np.int64)
    largest = 0.0
    for first in range(low, high, rows):
        logamp = np.repeat(np.arange(first, min(first + rows, high), dtype=np.int64), 65536)
        phase = np.tile(every_phase, logamp.size // 65536)
        i_out, q_out = convert_array(phase, logamp)
        i_ref, q_ref = reference(phase, logamp)
        largest = max(largest, float(np.abs(i_out - i_ref).max()), float(np.abs(q_out - q_ref).max()))
    return largest


if __name__ == "__main__":
    import sys

    if sys.argv[1:] == ["--every"]:
        print(f"gain converter error over every generator input: max {largest_error_every_input():.4f} LSB")
    else:
        largest, rms = error_figures()
        print(f"gain converter error: max {largest:.3f} LSB, rms {rms:.3f} LSB")
