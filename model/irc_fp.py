# ============================================================================
# irc_fp.py : bit-exact floating-point reference operations
# ============================================================================
"""Bit-exact reference for the cluster's arithmetic units.

Every value is an unsigned bit pattern (int). Results are computed with exact
integer arithmetic and rounded once, so no Python float takes part in a result.
Flags are a 4-bit int {invalid, overflow, underflow, inexact} = bit 3..0.
"""

import struct
from collections import namedtuple

# ----------------------------------------------------------------------------
# Formats and flags
# ----------------------------------------------------------------------------

Format = namedtuple("Format", "width precision bias")

FP64 = Format(64, 53, 1023)
FP32 = Format(32, 24, 127)

FLAG_INVALID   = 0x8
FLAG_OVERFLOW  = 0x4
FLAG_UNDERFLOW = 0x2
FLAG_INEXACT   = 0x1

NAN64 = 0x7FF8000000000000
NAN32 = 0x7FC00000
INF64 = 0x7FF0000000000000
INF32 = 0x7F800000
MASK63 = (1 << 63) - 1

# Set by the self-check to show that a tie rounded the wrong way is caught.
fma_tie_fault = False


# ----------------------------------------------------------------------------
# Field access
# ----------------------------------------------------------------------------

def _fields(bits, fmt):
    frac_bits = fmt.precision - 1
    exp_max = (1 << (fmt.width - fmt.precision)) - 1
    sign = (bits >> (fmt.width - 1)) & 1
    exponent = (bits >> frac_bits) & exp_max
    fraction = bits & ((1 << frac_bits) - 1)
    return sign, exponent, fraction, exp_max


def is_nan(bits, fmt=FP64):
    _, exponent, fraction, exp_max = _fields(bits, fmt)
    return exponent == exp_max and fraction != 0


def is_snan(bits, fmt=FP64):
    quiet = 1 << (fmt.precision - 2)
    return is_nan(bits, fmt) and not bits & quiet


def is_inf(bits, fmt=FP64):
    _, exponent, fraction, exp_max = _fields(bits, fmt)
    return exponent == exp_max and fraction == 0


def is_zero(bits, fmt=FP64):
    return bits & ((1 << (fmt.width - 1)) - 1) == 0


def sign_of(bits, fmt=FP64):
    return (bits >> (fmt.width - 1)) & 1


def unpack(bits, fmt=FP64):
    """Finite value as (sign, significand, exponent), value = sig * 2**exp.

    Subnormals take the minimum exponent with hidden bit 0, so zero gives
    significand 0.
    """
    sign, exponent, fraction, _ = _fields(bits, fmt)
    frac_bits = fmt.precision - 1
    if exponent == 0:
        return sign, fraction, 1 - fmt.bias - frac_bits
    return sign, fraction | (1 << frac_bits), exponent - fmt.bias - frac_bits


def mag63(bits):
    return bits & MASK63


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def _shift_round(value, shift, tie_fault=False):
    """value >> shift with round to nearest even; returns (result, inexact)."""
    if shift <= 0:
        return value << -shift, False
    kept = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    odd = (kept & 1) == 1
    if rest > half or (rest == half and odd != tie_fault):
        kept += 1
    return kept, rest != 0


def round_pack(sign, significand, exponent, fmt=FP64, tie_fault=False):
    """Round sign * significand * 2**exponent to fmt; returns (bits, flags).

    An exact zero is returned with the given sign.
    """
    frac_bits = fmt.precision - 1
    exp_max = (1 << (fmt.width - fmt.precision)) - 1
    sign_bit = sign << (fmt.width - 1)
    if significand == 0:
        return sign_bit, 0

    quantum_min = 1 - fmt.bias - frac_bits
    lead = exponent + significand.bit_length() - 1
    quantum = max(lead - frac_bits, quantum_min)
    rounded, inexact = _shift_round(significand, quantum - exponent, tie_fault)
    if rounded >> fmt.precision:
        rounded >>= 1
        quantum += 1

    magnitude = ((quantum - quantum_min) << frac_bits) + rounded
    if magnitude >= exp_max << frac_bits:
        return sign_bit | (exp_max << frac_bits), FLAG_OVERFLOW | FLAG_INEXACT

    # Tininess is judged after rounding with an unbounded exponent range.
    # A value just below the smallest normal that reaches it only at the
    # subnormal quantum is still tiny and flags underflow.
    flags = FLAG_INEXACT if inexact else 0
    emin = 1 - fmt.bias
    if inexact and lead < emin:
        unbounded, _ = _shift_round(significand, lead - frac_bits - exponent, tie_fault)
        if not (unbounded >> fmt.precision and lead + 1 == emin):
            flags |= FLAG_UNDERFLOW
    return sign_bit | magnitude, flags


def _exact_sum(sign_1, sig_1, exp_1, sign_2, sig_2, exp_2, fmt, tie_fault=False):
    base = min(exp_1, exp_2)
    term_1 = sig_1 << (exp_1 - base)
    term_2 = sig_2 << (exp_2 - base)
    total = (-term_1 if sign_1 else term_1) + (-term_2 if sign_2 else term_2)

    # Exact zero is +0 unless both terms are -0
    if total == 0:
        sign = sign_1 & sign_2 if sig_1 == 0 and sig_2 == 0 else 0
        return sign << (fmt.width - 1), 0
    return round_pack(1 if total < 0 else 0, abs(total), base, fmt, tie_fault)


# ----------------------------------------------------------------------------
# FP64 fused multiply-add, r - A*x
# ----------------------------------------------------------------------------

def fma64(a, x, r):
    """fma(-a, x, r) with one rounding; returns (bits, flags)."""
    # NaN operands first, so 0 * inf with a quiet NaN addend is not invalid
    if is_nan(a) or is_nan(x) or is_nan(r):
        invalid = is_snan(a) or is_snan(x) or is_snan(r)
        return NAN64, FLAG_INVALID if invalid else 0
    if (is_zero(a) and is_inf(x)) or (is_inf(a) and is_zero(x)):
        return NAN64, FLAG_INVALID

    product_sign = sign_of(a) ^ sign_of(x) ^ 1
    if is_inf(a) or is_inf(x):
        if is_inf(r) and sign_of(r) != product_sign:
            return NAN64, FLAG_INVALID
        return (product_sign << 63) | INF64, 0
    if is_inf(r):
        return r, 0

    # Exact product plus addend, rounded once
    _, sig_a, exp_a = unpack(a)
    _, sig_x, exp_x = unpack(x)
    sign_r, sig_r, exp_r = unpack(r)
    return _exact_sum(product_sign, sig_a * sig_x, exp_a + exp_x,
                      sign_r, sig_r, exp_r, FP64, fma_tie_fault)


# ----------------------------------------------------------------------------
# FP64 add
# ----------------------------------------------------------------------------

def add64(a, b):
    """a + b with one rounding; returns (bits, flags)."""
    if is_nan(a) or is_nan(b):
        return NAN64, FLAG_INVALID if is_snan(a) or is_snan(b) else 0
    if is_inf(a) and is_inf(b) and sign_of(a) != sign_of(b):
        return NAN64, FLAG_INVALID
    if is_inf(a):
        return a, 0
    if is_inf(b):
        return b, 0

    sign_a, sig_a, exp_a = unpack(a)
    sign_b, sig_b, exp_b = unpack(b)
    return _exact_sum(sign_a, sig_a, exp_a, sign_b, sig_b, exp_b, FP64)


# ----------------------------------------------------------------------------
# FP64 to FP32 conversion
# ----------------------------------------------------------------------------

def f64_to_f32(a):
    """Round an FP64 pattern to FP32; returns bits only."""
    if is_nan(a):
        return NAN32
    sign, sig, exponent = unpack(a)
    if is_inf(a):
        return (sign << 31) | INF32
    return round_pack(sign, sig, exponent, FP32)[0]


# ----------------------------------------------------------------------------
# FP32 fused reduction over eight products
# ----------------------------------------------------------------------------

DOT_TERMS = 8
DOT_GUARD = 3


def dot32(p, v):
    """Fixed-window sum of p[k]*v[k], k < 8, rounded once to FP32."""
    if len(p) != DOT_TERMS or len(v) != DOT_TERMS:
        raise ValueError("dot32 takes eight words on each side")

    # Specials bypass the window
    if any(is_nan(word, FP32) for word in list(p) + list(v)):
        return NAN32
    inf_signs = set()
    for p_word, v_word in zip(p, v):
        p_inf, v_inf = is_inf(p_word, FP32), is_inf(v_word, FP32)
        if (p_inf and is_zero(v_word, FP32)) or (v_inf and is_zero(p_word, FP32)):
            return NAN32
        if p_inf or v_inf:
            inf_signs.add(sign_of(p_word, FP32) ^ sign_of(v_word, FP32))
    if len(inf_signs) == 2:
        return NAN32
    if inf_signs:
        return (inf_signs.pop() << 31) | INF32

    # Exact 48-bit products, zero products dropped
    products = []
    for p_word, v_word in zip(p, v):
        p_sign, p_sig, p_exp = unpack(p_word, FP32)
        v_sign, v_sig, v_exp = unpack(v_word, FP32)
        if p_sig and v_sig:
            products.append((p_sign ^ v_sign, p_sig * v_sig, p_exp + v_exp))
    if not products:
        return 0

    # Align to the largest exponent with jammed sticky
    window = max(exponent for _, _, exponent in products) - DOT_GUARD
    total = 0
    for sign, product, exponent in products:
        shift = window - exponent
        if shift <= 0:
            term = product << -shift
        else:
            term = product >> shift
            if product & ((1 << shift) - 1):
                term |= 1
        total += -term if sign else term

    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), window, FP32)[0]


# ----------------------------------------------------------------------------
# Conversions for test generation
# ----------------------------------------------------------------------------

def f64_from_float(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def f64_to_float(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def f32_from_float(value):
    """Exact FP32 pattern of a float that FP32 can hold; use f64_to_f32 otherwise."""
    return f64_to_f32(f64_from_float(value))


def f32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def flags_text(flags):
    names = [name for name, bit in (("invalid", FLAG_INVALID), ("overflow", FLAG_OVERFLOW),
                                    ("underflow", FLAG_UNDERFLOW), ("inexact", FLAG_INEXACT))
             if flags & bit]
    return " ".join(names) or "none"
