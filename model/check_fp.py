#!/usr/bin/env python3
# ============================================================================
# check_fp.py : self-check of the floating-point reference model
# ============================================================================
"""Compare irc_fp against the C library, Python floats and a slow reference.

Exits non-zero on any mismatch, or when the C library's flags cannot be read.
"""

import argparse
import ctypes
import ctypes.util
import math
import os
import platform
import random
import struct
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import irc_fp  # noqa: E402
from irc_fp import (NAN32, NAN64, f32_to_float, f64_from_float,  # noqa: E402
                    f64_to_float, flags_text)

# ----------------------------------------------------------------------------
# C library access
# ----------------------------------------------------------------------------

# fenv.h values of glibc on x86-64. Other machines fail the flag probe.
FENV_X86_64 = {"invalid": 0x01, "overflow": 0x08, "underflow": 0x10, "inexact": 0x20}
FE_ALL_X86_64 = 0x3D

libm = ctypes.CDLL(ctypes.util.find_library("m") or "libm.so.6")
libm.fma.restype = ctypes.c_double
libm.fma.argtypes = [ctypes.c_double] * 3
libm.feclearexcept.argtypes = [ctypes.c_int]
libm.fetestexcept.argtypes = [ctypes.c_int]
libm.fetestexcept.restype = ctypes.c_int


def c_flags(raw):
    flags = 0
    for name, bit in (("invalid", irc_fp.FLAG_INVALID), ("overflow", irc_fp.FLAG_OVERFLOW),
                      ("underflow", irc_fp.FLAG_UNDERFLOW), ("inexact", irc_fp.FLAG_INEXACT)):
        if raw & FENV_X86_64[name]:
            flags |= bit
    return flags


def c_fma(a_bits, x_bits, r_bits):
    """fma(-a, x, r) in the C library; returns (bits, flags)."""
    minus_a = f64_to_float(a_bits ^ (1 << 63))
    x_value = f64_to_float(x_bits)
    r_value = f64_to_float(r_bits)
    libm.feclearexcept(FE_ALL_X86_64)
    result = libm.fma(minus_a, x_value, r_value)
    raw = libm.fetestexcept(FE_ALL_X86_64)
    return f64_from_float(result), c_flags(raw)


def c_add_flags(a_bits, b_bits):
    """Flags of a + b, taken from fma(a, 1, b), whose product is exact."""
    return c_fma(a_bits ^ (1 << 63), f64_from_float(1.0), b_bits)[1]


def c_cast_f32(value):
    return struct.unpack("<I", bytes(ctypes.c_float(value)))[0]


def flags_readable():
    """Probe a few operations whose flags are known."""
    if platform.machine() not in ("x86_64", "AMD64"):
        return False
    one = f64_from_float(1.0)
    probes = [
        ((one, one, one), 0),
        ((f64_from_float(1e308), f64_from_float(-10.0), 0), irc_fp.FLAG_OVERFLOW | irc_fp.FLAG_INEXACT),
        ((f64_from_float(0.0), irc_fp.INF64, 0), irc_fp.FLAG_INVALID),
        ((f64_from_float(1e-200), f64_from_float(1e-200), 0), irc_fp.FLAG_UNDERFLOW | irc_fp.FLAG_INEXACT),
        ((one, f64_from_float(0.1), one), irc_fp.FLAG_INEXACT),
    ]
    return all(c_fma(*operands)[1] == expected for operands, expected in probes for _ in range(3))


# ----------------------------------------------------------------------------
# Result bookkeeping
# ----------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.compared = {}
        self.failed = {}
        self.examples = []
        self.classes = {}

    def note(self, unit, bits, flags):
        """Count the result classes that the cases reached."""
        exponent = (bits >> 52) & 0x7FF
        classes = self.classes.setdefault(unit, dict.fromkeys(
            ("zero", "subnormal", "infinity", "nan", "invalid", "overflow", "underflow", "inexact"), 0))
        if bits & irc_fp.MASK63 == 0:
            classes["zero"] += 1
        elif exponent == 0:
            classes["subnormal"] += 1
        elif exponent == 0x7FF:
            classes["nan" if bits & ((1 << 52) - 1) else "infinity"] += 1
        for name, bit in (("invalid", irc_fp.FLAG_INVALID), ("overflow", irc_fp.FLAG_OVERFLOW),
                          ("underflow", irc_fp.FLAG_UNDERFLOW), ("inexact", irc_fp.FLAG_INEXACT)):
            if flags & bit:
                classes[name] += 1

    def record(self, unit, ok, text):
        self.compared[unit] = self.compared.get(unit, 0) + 1
        if not ok:
            self.failed[unit] = self.failed.get(unit, 0) + 1
            if len(self.examples) < 12:
                self.examples.append(f"{unit}: {text}")


def same_result(model_bits, reference_bits, nan_check, canonical):
    if nan_check(reference_bits):
        return model_bits == canonical
    return model_bits == reference_bits


def is_nan64(bits):
    return irc_fp.is_nan(bits)


def is_nan32(bits):
    return irc_fp.is_nan(bits, irc_fp.FP32)


# ----------------------------------------------------------------------------
# Operand generation
# ----------------------------------------------------------------------------

def bits64(value):
    return f64_from_float(value)


SPECIAL64 = [
    0x0000000000000000, 0x8000000000000000,               # zeros
    0x7FF0000000000000, 0xFFF0000000000000,               # infinities
    0x7FF8000000000000, 0xFFF8000000000123,               # quiet NaNs
    0x7FF0000000000001, 0xFFF4000000000000,               # signalling NaNs
    0x0000000000000001, 0x8000000000000001,               # smallest subnormal
    0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF,               # largest subnormal
    0x0010000000000000, 0x8010000000000000,               # smallest normal
    0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF,               # largest normal
    bits64(1.0), bits64(-1.0), bits64(1.0 + 2.0 ** -52), bits64(2.0),
    bits64(0.5), bits64(-3.0), bits64(2.0 ** 511), bits64(2.0 ** -511),
    bits64(2.0 ** -537), bits64(1.5 * 2.0 ** 512),
]


def random_double(rng, exp_low=-1074, exp_high=1023):
    """Random finite double with an exponent in the given range."""
    exponent = rng.randint(exp_low, exp_high)
    significand = rng.getrandbits(53) | (1 << 52)
    value = math.ldexp(significand, exponent - 52)
    return bits64(-value if rng.getrandbits(1) else value)


def sparse_double(rng, exp_low=-60, exp_high=60):
    significand = rng.getrandbits(rng.randint(1, 27)) | 1
    value = math.ldexp(significand, rng.randint(exp_low, exp_high))
    return bits64(-value if rng.getrandbits(1) else value)


def ulp_of(bits):
    exponent = (bits >> 52) & 0x7FF
    return math.ldexp(1.0, max(exponent, 1) - 1075)


def fma_cases(rng, count):
    """Yield (a, x, r) triples covering every rounding regime."""
    for a in SPECIAL64:
        for x in SPECIAL64:
            for r in SPECIAL64:
                yield a, x, r

    # Both round to the smallest normal, and only the first is tiny at full
    # precision, so only the first flags underflow.
    yield bits64(math.ldexp(3, -540)), bits64(math.ldexp(1, -537)), 0x0010000000000000
    yield bits64(math.ldexp(3, -541)), bits64(math.ldexp(1, -537)), 0x0010000000000000
    yield bits64(1.0 + 2.0 ** -52), bits64(1.0 + 2.0 ** -52), bits64(1.0 + 2.0 ** -51)
    yield bits64(1.0), bits64(-1.0), bits64(2.0 ** 53)
    yield bits64(-1.0), bits64(-1.0), bits64(2.0 ** 53 + 2)

    kinds = ["random", "bits", "cancel", "tie_addend", "tie_product", "tie_subnormal",
             "subnormal", "overflow", "sparse", "special_mix", "zero_result"]
    for index in range(count):
        kind = kinds[index % len(kinds)]
        if kind == "random":
            yield random_double(rng), random_double(rng, -600, 600), random_double(rng)
        elif kind == "bits":
            yield rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(64)
        elif kind == "cancel":
            a = random_double(rng, -500, 500)
            x = random_double(rng, -500, 500)
            product = f64_to_float(a) * f64_to_float(x)
            near = bits64(product) + rng.randint(-3, 3)
            yield a, x, near & ((1 << 64) - 1)
        elif kind == "tie_addend":
            r = random_double(rng, -900, 900)
            half = ulp_of(r) / 2 * (2 * rng.randint(-6, 6) + 1)
            shift = rng.randint(-30, 30)
            yield bits64(math.ldexp(half, -shift)), bits64(math.ldexp(1.0, shift)), r
        elif kind == "tie_product":
            while True:
                a_int = rng.getrandbits(27) | (1 << 26) | 1
                x_int = rng.getrandbits(28) | (1 << 27) | 1
                if (a_int * x_int).bit_length() == 54:
                    break
            scale = rng.randint(-1000, 900)
            a = bits64(math.ldexp(a_int, scale // 2))
            x = bits64(math.ldexp(x_int, scale - scale // 2))
            r = rng.choice([0, 1 << 63, bits64(math.ldexp(rng.getrandbits(20), scale + 1))])
            yield a, x, r
        elif kind == "tie_subnormal":
            shift = rng.randint(1, 60)
            odd = 2 * rng.randint(0, 40) + 1
            r = rng.getrandbits(52) | (rng.getrandbits(1) << 63)
            yield bits64(math.ldexp(odd, shift - 1075)), bits64(math.ldexp(1.0, -shift)), r
        elif kind == "subnormal":
            a = random_double(rng, -560, -500)
            x = random_double(rng, -560, -460)
            r = rng.choice([random_double(rng, -1074, -1000), rng.getrandbits(52), 0])
            yield a, x, r
        elif kind == "overflow":
            a = random_double(rng, 500, 530)
            x = random_double(rng, 490, 515)
            r = rng.choice([random_double(rng, 1000, 1023), 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF, 0])
            yield a, x, r
        elif kind == "sparse":
            yield sparse_double(rng), sparse_double(rng), sparse_double(rng, -120, 120)
        elif kind == "special_mix":
            operands = [random_double(rng), random_double(rng, -600, 600), random_double(rng)]
            operands[rng.randrange(3)] = rng.choice(SPECIAL64)
            yield tuple(operands)
        else:
            a = sparse_double(rng, -500, 500)
            x = sparse_double(rng, -500, 500)
            product = f64_to_float(a) * f64_to_float(x)
            yield a, x, bits64(product)


def add_cases(rng, count):
    for a in SPECIAL64:
        for b in SPECIAL64:
            yield a, b
    for index in range(count):
        kind = index % 6
        if kind == 0:
            yield random_double(rng), random_double(rng)
        elif kind == 1:
            yield rng.getrandbits(64), rng.getrandbits(64)
        elif kind == 2:
            a = random_double(rng, -1074, 1020)
            yield a, (a ^ (1 << 63)) + rng.randint(-2, 2)
        elif kind == 3:
            a = random_double(rng, -900, 900)
            half = ulp_of(a) / 2 * (2 * rng.randint(-6, 6) + 1)
            yield a, bits64(half)
        elif kind == 4:
            yield rng.getrandbits(53), rng.getrandbits(53) | (rng.getrandbits(1) << 63)
        else:
            yield random_double(rng, 1015, 1023), random_double(rng, 1015, 1023)


def convert_cases(rng, count):
    boundaries = [
        0, 1 << 63, irc_fp.INF64, irc_fp.INF64 | (1 << 63), NAN64, 0x7FF0000000000001,
        bits64(2.0 ** -149), bits64(2.0 ** -150), bits64(2.0 ** -150) + 1, bits64(2.0 ** -150) - 1,
        bits64(1.5 * 2.0 ** -149), bits64(2.5 * 2.0 ** -149), bits64(2.0 ** -126),
        bits64(2.0 ** -126 - 2.0 ** -150), bits64(2.0 ** -126 - 2.0 ** -151),
        bits64(3.4028234663852886e38), bits64(3.4028235677973366e38),
        bits64(3.4028235677973366e38) - 1, bits64(3.4028235677973366e38) + 1,
        bits64(2.0 ** 128), 0x7FEFFFFFFFFFFFFF, 1, 0x8000000000000001,
    ]
    for bits in boundaries:
        yield bits
        yield bits ^ (1 << 63)
    for index in range(count):
        kind = index % 5
        if kind == 0:
            yield random_double(rng, -160, 130)
        elif kind == 1:
            yield rng.getrandbits(64)
        elif kind == 2:
            tie = math.ldexp((rng.getrandbits(23) | (1 << 23)) * 2 + 1, rng.randint(-150, 103))
            yield (bits64(tie) + rng.randint(-1, 1)) | (rng.getrandbits(1) << 63)
        elif kind == 3:
            tie = math.ldexp(2 * rng.getrandbits(rng.randint(1, 23)) + 1, -150)
            yield (bits64(tie) + rng.randint(-1, 1)) | (rng.getrandbits(1) << 63)
        else:
            yield random_double(rng, -151, -125)


# ----------------------------------------------------------------------------
# Slow reduction, written from the definition with fractions
# ----------------------------------------------------------------------------

def slow_exponent(value):
    """Unbiased exponent of an FP32 value, subnormals taken as -126."""
    return max(math.frexp(value)[1] - 1, -126)


def slow_round32(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude >= Fraction(2) ** 128 - Fraction(2) ** 103:
        return (sign << 31) | 0x7F800000
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    ulp = Fraction(2) ** max(exponent - 23, -149)
    quotient = magnitude / ulp
    count = math.floor(quotient)
    rest = quotient - count
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and count % 2 == 1):
        count += 1
    rounded = float(count * ulp)
    return struct.unpack("<I", struct.pack("<f", -rounded if sign else rounded))[0]


def slow_dot32(p, v):
    p_values = [f32_to_float(word) for word in p]
    v_values = [f32_to_float(word) for word in v]
    if any(math.isnan(value) for value in p_values + v_values):
        return NAN32

    infinite = set()
    for p_value, v_value in zip(p_values, v_values):
        if math.isinf(p_value) or math.isinf(v_value):
            if p_value == 0 or v_value == 0:
                return NAN32
            infinite.add(math.copysign(1.0, p_value) * math.copysign(1.0, v_value))
    if len(infinite) > 1:
        return NAN32
    if infinite:
        return 0xFF800000 if infinite.pop() < 0 else 0x7F800000

    terms = [(Fraction(p_value) * Fraction(v_value), slow_exponent(p_value) + slow_exponent(v_value) - 46)
             for p_value, v_value in zip(p_values, v_values) if p_value != 0 and v_value != 0]
    if not terms:
        return 0
    top = max(exponent for _, exponent in terms)
    scale = Fraction(2) ** (top - 3)
    total = 0
    for product, _ in terms:
        aligned = abs(product) / scale
        term = math.floor(aligned)
        if term != aligned:
            term |= 1
        total += -term if product < 0 else term
    return slow_round32(total * scale)


def random_f32(rng, exp_low=-149, exp_high=127):
    exponent = rng.randint(exp_low, exp_high)
    value = math.ldexp(rng.getrandbits(24) | (1 << 23), exponent - 23)
    bits = struct.unpack("<I", struct.pack("<f", value))[0] if value < 3.4e38 else 0x7F7FFFFF
    return bits | (rng.getrandbits(1) << 31)


SPECIAL32 = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 1, 0x80000001,
             0x007FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000]


def dot_cases(rng, count):
    p = [0x44800000, 0xC4800000, 0x35800000] + [0] * 5
    v = [0x44800000, 0x44800000, 0x35800000] + [0] * 5
    yield p, v
    for index in range(count):
        kind = index % 7
        if kind == 0:
            p = [random_f32(rng, -20, 20) for _ in range(8)]
            v = [random_f32(rng, -20, 20) for _ in range(8)]
        elif kind == 1:
            p = [rng.getrandbits(32) for _ in range(8)]
            v = [rng.getrandbits(32) for _ in range(8)]
        elif kind == 2:
            # Pairs that cancel, with small leftovers
            p = [random_f32(rng, -10, 10) for _ in range(8)]
            v = [random_f32(rng, -10, 10) for _ in range(8)]
            for k in range(0, 8, 2):
                p[k + 1] = p[k] ^ 0x80000000
                v[k + 1] = v[k] + rng.choice([0, 0, 1, -1])
        elif kind == 3:
            p = [random_f32(rng, -149, -100) for _ in range(8)]
            v = [random_f32(rng, -30, 30) for _ in range(8)]
        elif kind == 4:
            p = [random_f32(rng, 60, 127) for _ in range(8)]
            v = [random_f32(rng, 40, 127) for _ in range(8)]
        elif kind == 5:
            p = [random_f32(rng, -40, 40) for _ in range(8)]
            v = [random_f32(rng, -40, 40) for _ in range(8)]
            for k in rng.sample(range(8), rng.randint(1, 3)):
                (p if rng.getrandbits(1) else v)[k] = rng.choice(SPECIAL32)
        else:
            p = [random_f32(rng, -149, 127) for _ in range(8)]
            v = [random_f32(rng, -149, 127) for _ in range(8)]
        yield p, v


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def check_fma(tally, rng, count):
    for a, x, r in fma_cases(rng, count):
        model_bits, model_flags = irc_fp.fma64(a, x, r)
        c_bits, c_flags_seen = c_fma(a, x, r)
        ok = same_result(model_bits, c_bits, is_nan64, NAN64) and model_flags == c_flags_seen
        tally.note("fma64", c_bits, c_flags_seen)
        tally.record("fma64", ok,
                     f"a={a:016x} x={x:016x} r={r:016x} model={model_bits:016x} ({flags_text(model_flags)})"
                     f" libm={c_bits:016x} ({flags_text(c_flags_seen)})")


def check_add(tally, rng, count):
    for a, b in add_cases(rng, count):
        model_bits, model_flags = irc_fp.add64(a, b)
        reference = f64_from_float(f64_to_float(a) + f64_to_float(b))
        reference_flags = c_add_flags(a, b)
        ok = same_result(model_bits, reference, is_nan64, NAN64) and model_flags == reference_flags
        tally.note("add64", reference, reference_flags)
        tally.record("add64", ok,
                     f"a={a:016x} b={b:016x} model={model_bits:016x} ({flags_text(model_flags)})"
                     f" float={reference:016x} ({flags_text(reference_flags)})")


def check_convert(tally, rng, count):
    for bits in convert_cases(rng, count):
        value = f64_to_float(bits)
        try:
            reference = struct.unpack("<I", struct.pack("<f", value))[0]
        except OverflowError:
            reference = c_cast_f32(value)
        model_bits = irc_fp.f64_to_f32(bits)
        ok = same_result(model_bits, reference, is_nan32, NAN32)
        tally.record("f64_to_f32", ok, f"a={bits:016x} model={model_bits:08x} reference={reference:08x}")


def check_dot(tally, rng, count):
    for p, v in dot_cases(rng, count):
        model_bits = irc_fp.dot32(p, v)
        reference = slow_dot32(p, v)
        ok = same_result(model_bits, reference, is_nan32, NAN32)
        words = " ".join(f"{pw:08x}*{vw:08x}" for pw, vw in zip(p, v))
        tally.record("dot32", ok, f"{words} model={model_bits:08x} slow={reference:08x}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inject-round-error", action="store_true",
                        help="make fma64 round ties to odd, to show that the check fails")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma", type=int, default=200_000, help="random fma64 cases")
    parser.add_argument("--add", type=int, default=60_000, help="random add64 cases")
    parser.add_argument("--convert", type=int, default=60_000, help="random f64_to_f32 cases")
    parser.add_argument("--dot", type=int, default=20_000, help="random dot32 cases")
    options = parser.parse_args()

    irc_fp.fma_tie_fault = options.inject_round_error or bool(os.environ.get("IRC_FP_TIE_FAULT"))
    if irc_fp.fma_tie_fault:
        print("fault injected: fma64 rounds ties to odd")

    if not flags_readable():
        print("FAIL: floating-point flags of the C library cannot be read on this machine")
        return 2

    start = time.monotonic()
    rng = random.Random(options.seed)
    tally = Tally()
    check_fma(tally, rng, options.fma)
    check_add(tally, rng, options.add)
    check_convert(tally, rng, options.convert)
    check_dot(tally, rng, options.dot)

    for unit, compared in tally.compared.items():
        print(f"{unit:<11} compared {compared:>7}  mismatches {tally.failed.get(unit, 0)}")
    for unit, classes in tally.classes.items():
        print(f"{unit:<11} reference results: " + ", ".join(f"{name} {count}" for name, count in classes.items()))
    for line in tally.examples:
        print("  " + line)
    failures = sum(tally.failed.values())
    print(f"{'FAIL' if failures else 'PASS'}: {failures} mismatches in {time.monotonic() - start:.1f} s"
          f" (seed {options.seed})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
