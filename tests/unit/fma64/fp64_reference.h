// ============================================================================
// fp64_reference.h : reference FMA and add from the C library
// ============================================================================
#pragma once

#include <cstdint>

struct Result {
  uint64_t bits;
  unsigned flags;
};

Result reference_fma(uint64_t a, uint64_t x, uint64_t r);
Result reference_add(uint64_t a, uint64_t b);
uint64_t rounded_product(uint64_t a, uint64_t x);
