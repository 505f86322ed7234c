// ============================================================================
// dot32_reference.h : exact reference for the FP32 reduction
// ============================================================================
#pragma once

#include <cstdint>

struct Dot32Trace {
  bool special     = false;  // NaN or infinite product decided the result
  bool exact_zero  = false;  // S = 0 or no product took part
  bool window_loss = false;  // some term lost bits and was jammed
  bool below_window = false; // some term lay wholly below the window
  bool tie         = false;  // exactly halfway before rounding
  bool inexact     = false;  // rounding discarded a non-zero remainder
  bool overflow    = false;  // rounded to infinity from a finite sum
  bool subnormal   = false;  // non-zero subnormal result
  bool flushed     = false;  // non-zero sum rounded to zero
};

// Rounds (-1)^negative * magnitude * 2^scale to binary32, nearest even
uint32_t round_binary32(bool negative, unsigned __int128 magnitude, int scale, Dot32Trace *trace);

// y = sum of p[k] * v[k], k < 8, on the fixed alignment window
uint32_t reference_dot32(const uint32_t p[8], const uint32_t v[8], Dot32Trace *trace);
