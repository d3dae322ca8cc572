from dataclasses import dataclass
from functools import lru_cache

import mpmath
import numpy as np


# FORMATS

@dataclass(frozen=True)
class Format:
    name: str
    precision: int          # significant bits, hidden bit included
    min_exponent: int       # exponent of the smallest normal
    max_exponent: int
    bias: int
    width: int
    subnormals: bool
    max_significand: int    # significand of the largest finite value

    @property
    def mantissa_bits(self):
        return self.precision - 1

    @property
    def max_bits(self):
        return ((self.max_exponent + self.bias) << self.mantissa_bits) | (self.max_significand - (1 << self.mantissa_bits))


BF16 = Format("bf16", 8, -126, 127, 127, 16, False, 255)
FP32 = Format("fp32", 24, -126, 127, 127, 32, True, (1 << 24) - 1)
E4M3 = Format("e4m3", 4, -6, 8, 7, 8, True, 14)

LOG_GATE_CLAMP = 6051102
FRACTION_BITS = 56


def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    length = np.zeros(values.shape, dtype=np.int64)
    for step in (32, 16, 8, 4, 2, 1):
        above = values >= (np.int64(1) << step)
        length += np.where(above, step, 0)
        values = np.where(above, values >> step, values)
    return length + (values > 0)


# ROUNDING

def round_to(fmt, sign, magnitude, exponent, sticky=False):
    """Encode (-1)^sign x (magnitude + s) x 2^exponent in fmt, rounded to nearest even.

    magnitude is an int64 array below 2^62. sticky marks values that lie
    strictly between magnitude and magnitude + 1, so that s is in (0, 1).
    Returns the encoding as int64.
    """
    sign, magnitude, exponent, sticky = np.broadcast_arrays(
        np.asarray(sign, dtype=bool),
        np.asarray(magnitude, dtype=np.int64),
        np.asarray(exponent, dtype=np.int64),
        np.asarray(sticky, dtype=bool))
    if np.any(magnitude < 0) or np.any(magnitude >= (np.int64(1) << 62)):
        raise ValueError("magnitude out of range")
    precision = fmt.precision

    leading = exponent + bit_length(magnitude) - 1
    quantum = leading - (precision - 1)
    if fmt.subnormals:
        quantum = np.maximum(quantum, fmt.min_exponent - (precision - 1))
    drop = quantum - exponent
    if np.any(sticky & (magnitude > 0) & (drop < 1)):
        raise ValueError("inexact value rounded without a dropped bit")

    # round the dropped bits
    right = np.clip(drop, 0, 62)
    kept = magnitude >> right
    remainder = magnitude - (kept << right)
    half = np.where(right > 0, np.int64(1) << np.maximum(right - 1, 0), 0)
    odd = (kept & 1) == 1
    up = (right > 0) & ((remainder > half) | ((remainder == half) & (sticky | odd)))
    significand = np.where(drop <= 0, magnitude << np.clip(-drop, 0, 62), kept + up)
    significand = np.where(drop > 62, 0, significand)

    # carry out of the top bit
    carry = significand == (np.int64(1) << precision)
    significand = np.where(carry, significand >> 1, significand)
    quantum = np.where(carry, quantum + 1, quantum)

    # encode
    hidden = np.int64(1) << fmt.mantissa_bits
    normal = significand >= hidden
    top = quantum + precision - 1
    zero = significand == 0
    if not fmt.subnormals:
        zero |= normal & (top < fmt.min_exponent)
    overflow = normal & ((top > fmt.max_exponent) | ((top == fmt.max_exponent) & (significand > fmt.max_significand)))
    biased = np.where(normal, top + fmt.bias, 0)
    mantissa = np.where(normal, significand - hidden, significand)
    sign_bit = sign.astype(np.int64) << (fmt.width - 1)
    bits = sign_bit | (np.clip(biased, 0, (1 << (fmt.width - 1)) - 1) << fmt.mantissa_bits) | mantissa
    bits = np.where(overflow, sign_bit | fmt.max_bits, bits)
    return np.where(zero, 0, bits)


def to_bf16(sign, magnitude, exponent, sticky=False):
    return round_to(BF16, sign, magnitude, exponent, sticky)


def to_fp32(sign, magnitude, exponent, sticky=False):
    return round_to(FP32, sign, magnitude, exponent, sticky)


def to_e4m3(sign, magnitude, exponent, sticky=False):
    return round_to(E4M3, sign, magnitude, exponent, sticky)


# DECODING

def split(fmt, bits):
    """Return (sign, magnitude, exponent) of encoded values, value = magnitude x 2^exponent."""
    bits = np.asarray(bits, dtype=np.int64)
    sign = ((bits >> (fmt.width - 1)) & 1).astype(bool)
    biased = (bits >> fmt.mantissa_bits) & ((1 << (fmt.width - 1 - fmt.mantissa_bits)) - 1)
    fraction = bits & ((1 << fmt.mantissa_bits) - 1)
    normal = biased > 0
    magnitude = np.where(normal, fraction | (1 << fmt.mantissa_bits), fraction)
    exponent = np.where(normal, biased, 1) - fmt.bias - fmt.mantissa_bits
    return sign, magnitude, exponent


def decode_e4m3(byte, scale):
    """Input element as (sign, n, x) with value (-1)^sign x n x 2^x and n < 16.

    The NaN code is read as 480 and scale code 0xFF as 2^128.
    """
    sign, magnitude, exponent = split(E4M3, byte)
    return sign, magnitude, exponent + np.asarray(scale, dtype=np.int64) - 127


def float_parts(values):
    """Exact (sign, magnitude, exponent) of float64 values."""
    values = np.asarray(values, dtype=np.float64)
    mantissa, exponent = np.frexp(np.abs(values))
    magnitude = np.ldexp(mantissa, 53).astype(np.int64)
    return np.signbit(values) & (values != 0), magnitude, exponent.astype(np.int64) - 53


def from_float(fmt, values):
    return round_to(fmt, *float_parts(values))


def value(fmt, bits):
    sign, magnitude, exponent = split(fmt, bits)
    return np.where(sign, -1.0, 1.0) * np.ldexp(magnitude.astype(np.float64), exponent)


def element_value(byte, scale):
    sign, magnitude, exponent = decode_e4m3(byte, scale)
    return np.where(sign, -1.0, 1.0) * np.ldexp(magnitude.astype(np.float64), exponent)


# OPERANDS OF THE DOT-PRODUCT ARRAY

def bf16_operand(bits):
    """(sign, M, X) of a BF16 value, value = M x 2^(X - 7)."""
    sign, magnitude, exponent = split(BF16, bits)
    return sign, magnitude, exponent + 7


def e4m3_operand(byte, scale):
    """(sign, M, X) of an E4M3 element with its E8M0 scale."""
    sign, magnitude, exponent = decode_e4m3(byte, scale)
    return sign, 16 * magnitude, exponent + 3


def product(left, right):
    """(sign, P, Y) of operand pairs, value = P x 2^(Y - 14)."""
    return left[0] ^ right[0], left[1] * right[1], left[2] + right[2]


# ACCUMULATOR

ACCUMULATOR_BITS = 48


def accumulate(sign, magnitude, exponent):
    """Run an accumulation over the last two axes (cycles, pairs of a cycle).

    Returns (acc, Z, loaded), value acc x 2^(Z - 38). loaded is false when
    every cycle was all zero.
    """
    sign = np.asarray(sign, dtype=bool)
    magnitude = np.asarray(magnitude, dtype=np.int64)
    exponent = np.asarray(exponent, dtype=np.int64)
    shape = magnitude.shape[:-2]
    acc = np.zeros(shape, dtype=np.int64)
    block = np.zeros(shape, dtype=np.int64)
    loaded = np.zeros(shape, dtype=bool)
    for cycle in range(magnitude.shape[-2]):
        cycle_sign = sign[..., cycle, :]
        cycle_magnitude = magnitude[..., cycle, :]
        cycle_exponent = exponent[..., cycle, :]

        # largest exponent
        nonzero = cycle_magnitude != 0
        active = nonzero.any(axis=-1)
        largest = np.where(nonzero, cycle_exponent, np.iinfo(np.int64).min).max(axis=-1)
        largest = np.where(active, largest, 0)

        # align with truncation
        shift = 24 - (largest[..., None] - cycle_exponent)
        aligned = np.where(shift >= 0,
                           cycle_magnitude << np.clip(shift, 0, 24),
                           cycle_magnitude >> np.clip(-shift, 0, 62))
        aligned = np.where(nonzero, aligned, 0)
        partial = np.where(cycle_sign, -aligned, aligned).sum(axis=-1)

        # add into the block exponent
        joined = np.maximum(block, largest)
        added = (acc >> np.minimum(joined - block, 63)) + (partial >> np.minimum(joined - largest, 63))
        acc = np.where(active, np.where(loaded, added, partial), acc)
        block = np.where(active, np.where(loaded, joined, largest), block)
        loaded |= active

    limit = np.int64(1) << (ACCUMULATOR_BITS - 1)
    if np.any((acc >= limit) | (acc < -limit)):
        raise OverflowError("accumulator beyond 48 bits")
    return acc, block, loaded


def convert_accumulator(fmt, acc, block):
    acc = np.asarray(acc, dtype=np.int64)
    return round_to(fmt, acc < 0, np.abs(acc), np.asarray(block, dtype=np.int64) - 38)


def dot(fmt, left, right):
    """Accumulate operand pairs shaped (..., cycles, pairs) and convert to fmt."""
    acc, block, _ = accumulate(*product(left, right))
    return convert_accumulator(fmt, acc, block)


# LOG GATES

def _nearest_integer(value, exact):
    below = int(mpmath.floor(value))
    fraction = value - below
    if not exact and abs(fraction - mpmath.mpf(0.5)) < mpmath.mpf(2) ** -100:
        raise ArithmeticError("rounding too close to a tie")
    return below + 1 if fraction > 0.5 or (fraction == 0.5 and below % 2) else below


@lru_cache(maxsize=None)
def _log_gate(sign, significand, exponent):
    if significand == 0:
        return 65536
    logit = mpmath.ldexp(-significand if sign else significand, exponent)
    if logit >= 64:
        return 0
    if logit <= -64:
        return LOG_GATE_CLAMP
    with mpmath.workprec(256):
        magnitude = mpmath.ldexp(mpmath.log1p(mpmath.exp(-logit)) / mpmath.log(2), 16)
        return min(LOG_GATE_CLAMP, _nearest_integer(magnitude, exact=False))


_log_gate_table = np.full(1 << 16, -1, dtype=np.int64)


def mu(byte, scale):
    """Log-gate magnitude in units of 2^-20 for gate-logit elements (correctly rounded)."""
    byte = np.asarray(byte, dtype=np.int64)
    scale = np.asarray(scale, dtype=np.int64)
    index = (scale << 8) | byte
    missing = np.unique(index[_log_gate_table[index] < 0])
    for key in missing:
        sign, significand, exponent = decode_e4m3(key & 0xFF, key >> 8)
        _log_gate_table[key] = _log_gate(bool(sign), int(significand), int(exponent))
    return _log_gate_table[index]


def prefix_sums(log_gates):
    """B, b16, e16 and E of a sub-chunk; tokens on axis -2, dimensions on axis -1."""
    total = np.cumsum(np.asarray(log_gates, dtype=np.int64), axis=-2)
    stored = (total + 1024) >> 11
    return total, stored, stored[..., -1, :], total[..., -1, :]


# POWERS OF TWO

@lru_cache(maxsize=None)
def _power_table():
    """floor(n x 2^(-r/512) x 2^56) for n < 16 and r < 512."""
    table = np.zeros((16, 512), dtype=np.int64)
    with mpmath.workprec(200):
        for step in range(512):
            factor = mpmath.ldexp(mpmath.power(2, mpmath.mpf(-step) / 512), FRACTION_BITS)
            for significand in range(16):
                scaled = significand * factor
                floor = int(mpmath.floor(scaled))
                fraction = scaled - floor
                if step and significand and not (mpmath.mpf(2) ** -60 < fraction < 1 - mpmath.mpf(2) ** -60):
                    raise ArithmeticError("power table entry too close to an integer")
                table[significand, step] = floor
    return table


def scaled_element(significand, exponent, shift):
    """n x 2^x x 2^(shift/512) as (magnitude, exponent, sticky) with 56 fraction bits."""
    shift = np.asarray(shift, dtype=np.int64)
    whole = -((-shift) >> 9)            # ceil(shift / 512)
    step = (whole << 9) - shift         # 0 .. 511
    magnitude = _power_table()[np.asarray(significand, dtype=np.int64), step]
    return magnitude, np.asarray(exponent, dtype=np.int64) + whole - FRACTION_BITS, (step != 0) & (magnitude != 0)


def rescale_bf16(byte, scale, shift):
    """BF16(element x 2^(shift/512)): Q~ with shift = -b16, K'' with shift = b16."""
    sign, significand, exponent = decode_e4m3(byte, scale)
    magnitude, exponent, sticky = scaled_element(significand, exponent, shift)
    return to_bf16(sign, magnitude, exponent, sticky)


def kt_block(byte, scale, stored, final, axis=-2):
    """K~ of one sub-chunk: returns (E4M3 elements, E8M0 code per block).

    Tokens run along axis. byte, scale and stored (b16) have the same shape,
    final (e16) lacks the token axis.
    """
    byte = np.moveaxis(np.asarray(byte), axis, -1)
    scale = np.moveaxis(np.asarray(scale), axis, -1)
    stored = np.moveaxis(np.asarray(stored, dtype=np.int64), axis, -1)
    final = np.asarray(final, dtype=np.int64)[..., None]
    sign, significand, exponent = decode_e4m3(byte, scale)
    magnitude, exponent, sticky = scaled_element(significand, exponent, stored - final)

    # block scale from the largest exponent
    nonzero = magnitude != 0
    floor_log = np.where(nonzero, exponent + bit_length(magnitude) - 1, np.iinfo(np.int64).min)
    largest = floor_log.max(axis=-1)
    code = np.where(nonzero.any(axis=-1), np.clip(largest - 8 + 127, 0, 254), 0)

    elements = to_e4m3(sign, magnitude, exponent - (code[..., None] - 127), sticky)
    return np.moveaxis(elements, -1, axis), code


@lru_cache(maxsize=None)
def _decay_fraction(step):
    with mpmath.workprec(200):
        scaled = mpmath.ldexp(mpmath.power(2, mpmath.mpf(-step) / (1 << 20)), FRACTION_BITS)
        floor = int(mpmath.floor(scaled))
        fraction = scaled - floor
        if step and not (mpmath.mpf(2) ** -60 < fraction < 1 - mpmath.mpf(2) ** -60):
            raise ArithmeticError("decay too close to an integer")
    return floor


def decay(total):
    """d = FP32(2^(-E / 2^20)) as FP32 bits."""
    total = np.asarray(total, dtype=np.int64)
    whole = total >> 20
    step = total & ((1 << 20) - 1)
    magnitude = np.array([_decay_fraction(int(item)) for item in step.ravel()], dtype=np.int64).reshape(step.shape)
    return to_fp32(False, magnitude, -whole - FRACTION_BITS, step != 0)


# FP32 ARITHMETIC

def fp32_multiply(left, right):
    left_sign, left_magnitude, left_exponent = split(FP32, left)
    right_sign, right_magnitude, right_exponent = split(FP32, right)
    return to_fp32(left_sign ^ right_sign, left_magnitude * right_magnitude, left_exponent + right_exponent)


def fp32_add(left, right):
    left_sign, left_magnitude, left_exponent = split(FP32, left)
    right_sign, right_magnitude, right_exponent = split(FP32, right)

    # exact sum when the exponents are close
    low = np.minimum(left_exponent, right_exponent)
    gap = np.abs(left_exponent - right_exponent)
    left_aligned = left_magnitude << np.clip(left_exponent - low, 0, 36)
    right_aligned = right_magnitude << np.clip(right_exponent - low, 0, 36)
    total = np.where(left_sign, -left_aligned, left_aligned) + np.where(right_sign, -right_aligned, right_aligned)
    close = to_fp32(total < 0, np.abs(total), low)

    # A value more than 2^36 quanta below the other is under a quarter of the
    # larger one's spacing and cannot change its rounding.
    larger = np.where(left_exponent >= right_exponent, left, right)
    larger = np.where(left_magnitude == 0, right, np.where(right_magnitude == 0, left, larger))
    return np.where((gap > 36) | (left_magnitude == 0) | (right_magnitude == 0), np.where(larger == 0x80000000, 0, larger), close)


def fp32_to_bf16(bits):
    return to_bf16(*split(FP32, bits))
