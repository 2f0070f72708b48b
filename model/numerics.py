"""Engine fixed-point arithmetic"""

import math

import numpy as np


# Saturation events, counted for the test cases that must reach them
saturation_count = {"rotate": 0, "butterfly": 0}


def count_saturation(unit, before, after):
    saturation_count[unit] += int(np.count_nonzero(np.asarray(before) != np.asarray(after)))


def rnd(value, shift):
    """Round to nearest, ties away from zero, then shift right (shift >= 1)."""
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        return (value + (1 << (shift - 1)) - (value < 0)) >> shift
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def check_range(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if np.any(np.asarray(value) < low) or np.any(np.asarray(value) > high):
        raise OverflowError(f"{what} does not fit in {bits} signed bits")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Sine and cosine table

QUARTER_TABLE = [int(math.floor(2047 * math.sin(2 * math.pi * k / 1024) + 0.5)) for k in range(257)]


def _sine_index(index):
    quadrant = (index >> 8) & 3
    k = index & 0xFF
    if quadrant == 0:
        return QUARTER_TABLE[k]
    if quadrant == 1:
        return QUARTER_TABLE[256 - k]
    if quadrant == 2:
        return -QUARTER_TABLE[k]
    return -QUARTER_TABLE[256 - k]


SINE_TABLE = np.array([_sine_index(i) for i in range(1024)], dtype=np.int64)
COSINE_TABLE = np.array([_sine_index((i + 256) & 1023) for i in range(1024)], dtype=np.int64)


def sincos(phase):
    """Return (cosine, sine) of a 16-bit phase, 12-bit signed."""
    index = (np.asarray(phase, dtype=np.int64) & 0xFFFF) >> 6
    if np.ndim(index) == 0:
        return int(COSINE_TABLE[int(index)]), int(SINE_TABLE[int(index)])
    return COSINE_TABLE[index], SINE_TABLE[index]


def rotate(x_i, x_q, phase):
    """Derotate a 16-bit sample by phase (multiply by exp(-j phase))."""
    c, s = sincos(phase)
    wide_i = rnd(x_i * c + x_q * s, 11)
    wide_q = rnd(x_q * c - x_i * s, 11)
    y_i = sat(wide_i, 16)
    y_q = sat(wide_q, 16)
    count_saturation("rotate", (wide_i, wide_q), (y_i, y_q))
    return y_i, y_q


# CORDIC vectoring

CORDIC_ANGLES = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)) for i in range(14)]


def cordic_phase(c_i, c_q):
    """Return phi_c, the 16-bit phase of C = c_i + j c_q."""
    x = int(c_i) << 2
    y = int(c_q) << 2
    check_range([x, y], 18, "CORDIC input")
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        check_range([x, y], 18, "CORDIC stage")
    return z & 0xFFFF


# FFT

def bitrev8(value):
    result = 0
    for bit in range(8):
        if value >> bit & 1:
            result |= 1 << (7 - bit)
    return result


BIT_REVERSE = np.array([bitrev8(p) for p in range(256)], dtype=np.int64)


def input_rotator(window_i, window_q, start, phi_c, offset=0):
    """Derotate window samples start..start+255 by the candidate frequency and a fixed phase."""
    step = to_signed(phi_c, 16) >> 1
    positions = np.arange(start, start + 256, dtype=np.int64)
    phase = (step * positions + offset) & 0xFFFF
    return rotate(window_i[start:start + 256], window_q[start:start + 256], phase)


def fft_stages(data_i, data_q):
    """Run the eight DIF stages; return I and Q in position order."""
    data_i = np.array(data_i, dtype=np.int64)
    data_q = np.array(data_q, dtype=np.int64)
    for stage in range(8):
        span = 128 >> stage
        top = np.array([i for i in range(256) if not i & span], dtype=np.int64)
        bottom = top + span
        c, s = sincos(((top % span) << stage) << 8)

        a_i, a_q = data_i[top], data_q[top]
        b_i, b_q = data_i[bottom], data_q[bottom]
        d_i = a_i - b_i
        d_q = a_q - b_q
        check_range(np.concatenate([d_i, d_q]), 17, "butterfly difference")

        wide = [rnd(a_i + b_i, 1), rnd(a_q + b_q, 1), rnd(d_i * c + d_q * s, 12), rnd(d_q * c - d_i * s, 12)]
        narrow = [sat(value, 16) for value in wide]
        count_saturation("butterfly", wide, narrow)
        data_i[top], data_q[top], data_i[bottom], data_q[bottom] = narrow
    return data_i, data_q


def fft_transform(window_i, window_q, start, phi_c, offset=0):
    """Transform 256 samples of the 2,048-sample window from start.

    Returns (bins_i, bins_q) in bin order, bin k at index k.
    """
    rotated_i, rotated_q = input_rotator(np.asarray(window_i, dtype=np.int64),
                                         np.asarray(window_q, dtype=np.int64), start, phi_c, offset)
    position_i, position_q = fft_stages(rotated_i, rotated_q)
    bins_i = np.empty(256, dtype=np.int64)
    bins_q = np.empty(256, dtype=np.int64)
    bins_i[BIT_REVERSE] = position_i
    bins_q[BIT_REVERSE] = position_q
    return bins_i, bins_q


# Resource elements

def ssb_bin(m):
    return (np.asarray(m, dtype=np.int64) - 120) % 256


SSS_SUBCARRIERS = np.arange(56, 183, dtype=np.int64)


def dmrs_subcarriers(symbol, nu):
    m = 4 * np.arange(60, dtype=np.int64) + nu
    if symbol == 2:
        m = m[(m < 48) | (m >= 192)]
    return m


def sss_res(bins_i, bins_q):
    """Return the 127 SSS REs (I, Q) in RE order."""
    index = ssb_bin(SSS_SUBCARRIERS)
    return np.asarray(bins_i)[index], np.asarray(bins_q)[index]


def dmrs_res(bins_i, bins_q, symbol, nu):
    """Return the DMRS REs of symbol 1, 2 or 3 (60, 24 or 60) in RE order."""
    index = ssb_bin(dmrs_subcarriers(symbol, nu))
    return np.asarray(bins_i)[index], np.asarray(bins_q)[index]


# Magnitude

def magnitude(value_i, value_q):
    abs_i = np.abs(np.asarray(value_i, dtype=np.int64))
    abs_q = np.abs(np.asarray(value_q, dtype=np.int64))
    return np.maximum(abs_i, abs_q) + (np.minimum(abs_i, abs_q) >> 1)
