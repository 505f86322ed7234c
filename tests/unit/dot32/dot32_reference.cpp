// ============================================================================
// dot32_reference.cpp : exact reference for the FP32 reduction
// ============================================================================
#include "dot32_reference.h"

namespace {

int bit_length(unsigned __int128 value) {
  int length = 0;
  while (value != 0) {
    value >>= 1;
    length++;
  }
  return length;
}

struct Operand {
  bool     sign;
  int      exponent;  // biased field
  uint32_t fraction;

  explicit Operand(uint32_t word)
      : sign((word >> 31) != 0), exponent(int((word >> 23) & 0xff)), fraction(word & 0x7fffff) {}

  bool is_nan() const { return exponent == 255 && fraction != 0; }
  bool is_inf() const { return exponent == 255 && fraction == 0; }
  bool is_zero() const { return exponent == 0 && fraction == 0; }
  uint64_t significand() const { return (exponent != 0 ? (1u << 23) : 0u) | fraction; }
  int unbiased() const { return (exponent == 0 ? 1 : exponent) - 127; }
};

}  // namespace

// ============================================================================
// Rounding
// ============================================================================
uint32_t round_binary32(bool negative, unsigned __int128 magnitude, int scale, Dot32Trace *trace) {
  const uint32_t sign_bit = negative ? 0x80000000u : 0u;
  if (magnitude == 0)
    return sign_bit;

  // Exponent of the leading bit, and of the last kept bit
  int lead = bit_length(magnitude) - 1 + scale;
  int last = lead - 23;
  if (last < -149)
    last = -149;

  // Keep bits of weight 2^last and above
  int drop = last - scale;
  unsigned __int128 kept;
  bool half = false;
  bool above_half = false;
  bool below_half_nonzero = false;
  if (drop <= 0) {
    kept = magnitude << -drop;
  } else if (drop > 120) {
    kept = 0;
    below_half_nonzero = true;
  } else {
    kept = magnitude >> drop;
    unsigned __int128 remainder = magnitude - (kept << drop);
    unsigned __int128 halfway = (unsigned __int128)1 << (drop - 1);
    half = remainder == halfway;
    above_half = remainder > halfway;
    below_half_nonzero = remainder != 0 && remainder < halfway;
  }

  bool round_up;
#ifdef FAULT_TIES_AWAY
  round_up = above_half || half;
#else
  round_up = above_half || (half && (kept & 1) != 0);
#endif
  if (trace) {
    trace->tie = half;
    trace->inexact = half || above_half || below_half_nonzero;
  }
  kept += round_up ? 1 : 0;

  // A carry out of 24 bits moves the leading bit up by one
  if (kept == ((unsigned __int128)1 << 24)) {
    kept >>= 1;
    last += 1;
  }

  if (kept == 0) {
    if (trace)
      trace->flushed = true;
    return sign_bit;
  }
  if (kept < (1u << 23)) {
    if (trace)
      trace->subnormal = true;
    return sign_bit | uint32_t(kept);
  }

  int biased = last + 23 + 127;
  if (biased >= 255) {
    if (trace)
      trace->overflow = true;
    return sign_bit | 0x7f800000u;
  }
  return sign_bit | (uint32_t(biased) << 23) | (uint32_t(kept) & 0x7fffff);
}

// ============================================================================
// Reduction
// ============================================================================
uint32_t reference_dot32(const uint32_t p[8], const uint32_t v[8], Dot32Trace *trace) {
  Dot32Trace local;
  if (!trace)
    trace = &local;
  *trace = Dot32Trace();

  // Specials
  bool nan = false;
  bool positive_inf = false;
  bool negative_inf = false;
  for (int k = 0; k < 8; k++) {
    Operand a(p[k]);
    Operand b(v[k]);
    bool sign = a.sign != b.sign;
    if (a.is_nan() || b.is_nan())
      nan = true;
    else if ((a.is_inf() && b.is_zero()) || (a.is_zero() && b.is_inf()))
      nan = true;
    else if (a.is_inf() || b.is_inf())
      (sign ? negative_inf : positive_inf) = true;
  }
  if (nan || (positive_inf && negative_inf)) {
    trace->special = true;
    return 0x7fc00000u;
  }
  if (positive_inf || negative_inf) {
    trace->special = true;
    return negative_inf ? 0xff800000u : 0x7f800000u;
  }

  // Exact products m_k * 2^e_k
  uint64_t m[8];
  int e[8];
  bool sign[8];
  bool present[8];
  bool any = false;
  int window = 0;
  for (int k = 0; k < 8; k++) {
    Operand a(p[k]);
    Operand b(v[k]);
    present[k] = !a.is_zero() && !b.is_zero();
    m[k] = a.significand() * b.significand();
    e[k] = a.unbiased() + b.unbiased() - 46;
    sign[k] = a.sign != b.sign;
    if (present[k]) {
      window = any ? (e[k] > window ? e[k] : window) : e[k];
      any = true;
    }
  }
  if (!any) {
    trace->exact_zero = true;
    return 0;
  }

  // Align to the window with three guard bits and a jammed sticky bit
  __int128 total = 0;
  for (int k = 0; k < 8; k++) {
    if (!present[k])
      continue;
    int up = e[k] - window + 3;
    unsigned __int128 t;
    if (up >= 0) {
      t = (unsigned __int128)m[k] << up;
    } else {
      int down = -up;
      bool lost;
      if (down >= 64) {
        t = 0;
        lost = m[k] != 0;
      } else {
        t = m[k] >> down;
        lost = (t << down) != m[k];
      }
      if (lost) {
        trace->window_loss = true;
        if (t == 0)
          trace->below_window = true;
        t |= 1;
      }
    }
    total += sign[k] ? -(__int128)t : (__int128)t;
  }

  if (total == 0) {
    trace->exact_zero = true;
    return 0;
  }
  bool negative = total < 0;
  unsigned __int128 magnitude = negative ? (unsigned __int128)(-total) : (unsigned __int128)total;
  return round_binary32(negative, magnitude, window - 3, trace);
}
