// ============================================================================
// fp64_reference.cpp : reference FMA and add from the C library
// ============================================================================
#include <cfenv>
#include <cmath>
#include <cstdint>
#include <cstring>

#include "fp64_reference.h"

namespace {

constexpr uint64_t kCanonicalNan = 0x7FF8000000000000ull;

bool is_nan(uint64_t bits) { return ((bits >> 52) & 0x7FF) == 0x7FF && (bits & 0xFFFFFFFFFFFFFull) != 0; }
bool is_snan(uint64_t bits) { return is_nan(bits) && !((bits >> 51) & 1); }

double to_double(uint64_t bits) {
  double value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

uint64_t to_bits(double value) {
  uint64_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

unsigned read_flags() {
  int raised = std::fetestexcept(FE_ALL_EXCEPT);
  return ((raised & FE_INVALID) ? 8u : 0u) | ((raised & FE_OVERFLOW) ? 4u : 0u) |
         ((raised & FE_UNDERFLOW) ? 2u : 0u) | ((raised & FE_INEXACT) ? 1u : 0u);
}

}  // namespace

// NaN operands give the canonical NaN and raise invalid only for a signalling
// NaN. The hardware FMA may also raise invalid for 0 * inf beside a quiet NaN,
// so NaN operands never reach it.
Result reference_fma(uint64_t a, uint64_t x, uint64_t r) {
  if (is_nan(a) || is_nan(x) || is_nan(r)) {
    return {kCanonicalNan, (is_snan(a) || is_snan(x) || is_snan(r)) ? 8u : 0u};
  }
  volatile double negated_a = to_double(a ^ 0x8000000000000000ull);
  volatile double factor = to_double(x);
  volatile double addend = to_double(r);
  std::feclearexcept(FE_ALL_EXCEPT);
  volatile double value = std::fma(negated_a, factor, addend);
  unsigned flags = read_flags();
  uint64_t bits = to_bits(value);
  return {is_nan(bits) ? kCanonicalNan : bits, flags};
}

Result reference_add(uint64_t a, uint64_t b) {
  if (is_nan(a) || is_nan(b)) {
    return {kCanonicalNan, (is_snan(a) || is_snan(b)) ? 8u : 0u};
  }
  volatile double left = to_double(a);
  volatile double right = to_double(b);
  std::feclearexcept(FE_ALL_EXCEPT);
  volatile double value = left + right;
  unsigned flags = read_flags();
  uint64_t bits = to_bits(value);
  return {is_nan(bits) ? kCanonicalNan : bits, flags};
}

// Round-to-nearest product, used to build cancelling addends
uint64_t rounded_product(uint64_t a, uint64_t x) {
  volatile double left = to_double(a);
  volatile double right = to_double(x);
  volatile double value = left * right;
  return to_bits(value);
}
