// ============================================================================
// dot32_main.cpp : harness for irc_dot32 and irc_f64_to_f32
// ============================================================================
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vdot32_bench.h"
#include "verilated.h"
#include "dot32_reference.h"

namespace {

// ============================================================================
// Constants
// ============================================================================
constexpr int kDotLatency     = 8;   // bench operand register (cycle 4) to cycle 11
constexpr int kConvertLatency = 1;
constexpr int kReportLimit    = 20;

constexpr uint32_t kPositiveZero = 0x00000000u;
constexpr uint32_t kNegativeZero = 0x80000000u;
constexpr uint32_t kPositiveInf  = 0x7f800000u;
constexpr uint32_t kNegativeInf  = 0xff800000u;
constexpr uint32_t kQuietNan     = 0x7fc00000u;
constexpr uint32_t kSignalNan    = 0x7f800001u;
constexpr uint32_t kOne          = 0x3f800000u;
constexpr uint32_t kMinSubnormal = 0x00000001u;
constexpr uint32_t kMaxSubnormal = 0x007fffffu;
constexpr uint32_t kMinNormal    = 0x00800000u;
constexpr uint32_t kMaxFinite    = 0x7f7fffffu;

struct Vector {
  uint32_t p[8];
  uint32_t v[8];
  std::string name;
};

struct Expected {
  uint64_t due;
  uint32_t value;
  size_t index;
  uint64_t input;
};

uint32_t power_of_two(int exponent, bool negative = false) {
  return (negative ? 0x80000000u : 0u) | (uint32_t(exponent + 127) << 23);
}

uint32_t make_word(bool sign, int exponent, uint32_t fraction) {
  return (sign ? 0x80000000u : 0u) | (uint32_t(exponent) << 23) | (fraction & 0x7fffff);
}

uint64_t double_bits(double value) {
  uint64_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

uint32_t float_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

double bits_double(uint64_t bits) {
  double value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

// ============================================================================
// Directed reduction cases
// ============================================================================
Vector blank(const std::string &name) {
  Vector vector;
  for (int k = 0; k < 8; k++) {
    vector.p[k] = kPositiveZero;
    vector.v[k] = kPositiveZero;
  }
  vector.name = name;
  return vector;
}

std::vector<Vector> directed_cases() {
  std::vector<Vector> cases;
  Vector c;

  c = blank("window example 2^20 - 2^20 + 2^-40");
  c.p[0] = power_of_two(10);
  c.p[1] = power_of_two(10, true);
  c.p[2] = power_of_two(-20);
  c.v[0] = power_of_two(10);
  c.v[1] = power_of_two(10);
  c.v[2] = power_of_two(-20);
  cases.push_back(c);

  cases.push_back(blank("all zero"));

  c = blank("signed zeros");
  for (int k = 0; k < 8; k++) {
    c.p[k] = (k & 1) ? kNegativeZero : kPositiveZero;
    c.v[k] = (k & 2) ? kNegativeZero : kOne;
  }
  cases.push_back(c);

  c = blank("negative zero products only");
  for (int k = 0; k < 8; k++) {
    c.p[k] = kNegativeZero;
    c.v[k] = 0x40490fdbu;
  }
  cases.push_back(c);

  c = blank("full cancellation");
  for (int k = 0; k < 8; k += 2) {
    c.p[k] = make_word(false, 100 + 9 * k, 0x123456u * (k + 1));
    c.p[k + 1] = c.p[k] ^ 0x80000000u;
    c.v[k] = make_word(k & 2, 140 - 5 * k, 0x6543u * (k + 3));
    c.v[k + 1] = c.v[k];
  }
  cases.push_back(c);

  c = blank("cancellation leaves a small term");
  c.p[0] = kMaxFinite;
  c.v[0] = power_of_two(-2);
  c.p[1] = kMaxFinite | 0x80000000u;
  c.v[1] = power_of_two(-2);
  c.p[2] = power_of_two(-60);
  c.v[2] = power_of_two(-60);
  cases.push_back(c);

  c = blank("spread of 200 binades");
  c.p[0] = power_of_two(100);
  c.v[0] = kOne;
  c.p[1] = power_of_two(-100, true);
  c.v[1] = kOne;
  cases.push_back(c);

  c = blank("terms below the window, both signs");
  c.p[0] = kOne;
  c.v[0] = kOne;
  for (int k = 1; k < 8; k++) {
    c.p[k] = power_of_two(-30 - k, k & 1);
    c.v[k] = power_of_two(-20);
  }
  cases.push_back(c);

  c = blank("tie to even, down");
  c.p[0] = kOne;
  c.v[0] = kOne;
  c.p[1] = power_of_two(-24);
  c.v[1] = kOne;
  cases.push_back(c);

  c = blank("tie to even, up");
  c.p[0] = 0x3f800001u;
  c.v[0] = kOne;
  c.p[1] = power_of_two(-24);
  c.v[1] = kOne;
  cases.push_back(c);

  c = blank("tie broken by a jammed term above");
  c.p[0] = kOne;
  c.v[0] = kOne;
  c.p[1] = power_of_two(-24);
  c.v[1] = kOne;
  c.p[2] = power_of_two(-80);
  c.v[2] = kOne;
  cases.push_back(c);

  c = blank("tie broken by a jammed term below");
  c.p[0] = kOne;
  c.v[0] = kOne;
  c.p[1] = power_of_two(-24);
  c.v[1] = kOne;
  c.p[2] = power_of_two(-80, true);
  c.v[2] = kOne;
  cases.push_back(c);

  c = blank("negative tie");
  c.p[0] = 0xbf800001u;
  c.v[0] = kOne;
  c.p[1] = power_of_two(-24, true);
  c.v[1] = kOne;
  cases.push_back(c);

  c = blank("subnormal operands, normal result");
  c.p[0] = kMaxSubnormal;
  c.v[0] = power_of_two(100);
  c.p[1] = kMinSubnormal;
  c.v[1] = power_of_two(120);
  cases.push_back(c);

  c = blank("subnormal result");
  c.p[0] = power_of_two(-70);
  c.v[0] = 0x3fc00000u;
  c.p[1] = power_of_two(-72);
  c.v[1] = 0xbf400000u;
  cases.push_back(c);

  c = blank("smallest subnormal result");
  c.p[0] = kMinSubnormal;
  c.v[0] = kOne;
  cases.push_back(c);

  c = blank("half of the smallest subnormal");
  c.p[0] = kMinSubnormal;
  c.v[0] = 0x3f000000u;
  cases.push_back(c);

  c = blank("three quarters of the smallest subnormal, negative");
  c.p[0] = kMinSubnormal;
  c.v[0] = 0xbf400000u;
  cases.push_back(c);

  c = blank("subnormal times subnormal");
  c.p[0] = kMaxSubnormal;
  c.v[0] = kMaxSubnormal | 0x80000000u;
  cases.push_back(c);

  c = blank("subnormal rounds to the smallest normal");
  c.p[0] = kMaxSubnormal;
  c.v[0] = kOne;
  c.p[1] = power_of_two(-75);
  c.v[1] = power_of_two(-75);
  cases.push_back(c);

  c = blank("sum of subnormals crosses to normal");
  for (int k = 0; k < 8; k++) {
    c.p[k] = kMaxSubnormal;
    c.v[k] = kOne;
  }
  cases.push_back(c);

  c = blank("overflow of one product");
  c.p[0] = power_of_two(100);
  c.v[0] = power_of_two(100);
  cases.push_back(c);

  c = blank("overflow of the sum");
  for (int k = 0; k < 8; k++) {
    c.p[k] = kMaxFinite | 0x80000000u;
    c.v[k] = kOne;
  }
  cases.push_back(c);

  c = blank("rounding overflow");
  c.p[0] = kMaxFinite;
  c.v[0] = kOne;
  c.p[1] = power_of_two(103);
  c.v[1] = kOne;
  cases.push_back(c);

  c = blank("largest finite from a sum");
  c.p[0] = kMaxFinite;
  c.v[0] = kOne;
  c.p[1] = power_of_two(102);
  c.v[1] = kOne;
  cases.push_back(c);

  c = blank("largest operands");
  for (int k = 0; k < 8; k++) {
    c.p[k] = kMaxFinite;
    c.v[k] = kMaxFinite;
  }
  cases.push_back(c);

  c = blank("positive infinity");
  c.p[0] = kPositiveInf;
  c.v[0] = 0x40000000u;
  c.p[1] = kMaxFinite;
  c.v[1] = kMaxFinite | 0x80000000u;
  cases.push_back(c);

  c = blank("negative infinity from two infinities");
  c.p[0] = kPositiveInf;
  c.v[0] = kNegativeInf;
  c.p[3] = kNegativeInf;
  c.v[3] = kMinSubnormal;
  cases.push_back(c);

  c = blank("infinities of both signs");
  c.p[0] = kPositiveInf;
  c.v[0] = kOne;
  c.p[7] = kPositiveInf;
  c.v[7] = 0xbf800000u;
  cases.push_back(c);

  c = blank("zero times infinity");
  c.p[4] = kNegativeZero;
  c.v[4] = kPositiveInf;
  c.p[5] = kOne;
  c.v[5] = kOne;
  cases.push_back(c);

  c = blank("infinity times zero with other infinity");
  c.p[0] = kPositiveInf;
  c.v[0] = kOne;
  c.p[1] = kNegativeInf;
  c.v[1] = kPositiveZero;
  cases.push_back(c);

  c = blank("quiet NaN operand");
  c.p[2] = 0xffc12345u;
  c.v[2] = kOne;
  cases.push_back(c);

  c = blank("signalling NaN operand");
  c.p[6] = kOne;
  c.v[6] = kSignalNan;
  cases.push_back(c);

  c = blank("NaN times zero");
  c.p[1] = kQuietNan;
  c.v[1] = kPositiveZero;
  cases.push_back(c);

  c = blank("NaN with infinity");
  c.p[0] = kPositiveInf;
  c.v[0] = kOne;
  c.p[1] = kOne;
  c.v[1] = 0x7fa00000u;
  cases.push_back(c);

  c = blank("eight equal products");
  for (int k = 0; k < 8; k++) {
    c.p[k] = 0x3fffffffu;
    c.v[k] = 0x3fffffffu;
  }
  cases.push_back(c);

  c = blank("smallest normal times smallest normal");
  c.p[0] = kMinNormal;
  c.v[0] = kMinNormal;
  cases.push_back(c);

  return cases;
}

// ============================================================================
// Random reduction vectors
// ============================================================================
class Generator {
 public:
  explicit Generator(uint64_t seed) : rng_(seed) {}

  uint32_t bits() { return uint32_t(rng_()); }
  int range(int low, int high) { return low + int(rng_() % uint64_t(high - low + 1)); }
  bool chance(int percent) { return int(rng_() % 100) < percent; }

  uint32_t fraction(int kept) {
    if (kept <= 0)
      return 0;
    return (bits() & 0x7fffff) & ~((1u << (23 - kept)) - 1);
  }

  uint32_t finite(int exponent_low, int exponent_high, int kept = 23) {
    int exponent = range(std::max(exponent_low, 0), std::min(exponent_high, 254));
    return make_word(chance(50), exponent, fraction(kept));
  }

  uint32_t special() {
    static const uint32_t table[] = {kPositiveZero, kNegativeZero, kPositiveInf,  kNegativeInf,
                                     kQuietNan,     kSignalNan,    0xffffffffu,   kMinSubnormal,
                                     kMaxSubnormal, kMinNormal,    kMaxFinite,    kOne};
    uint32_t word = table[rng_() % (sizeof table / sizeof table[0])];
    return word ^ (chance(50) ? 0x80000000u : 0u);
  }

  Vector next() {
    Vector vector;
    int mode = range(0, 10);
    vector.name = "random mode " + std::to_string(mode);
    int base = range(1, 254);
    int kept = std::vector<int>{0, 1, 3, 8, 23, 23}[rng_() % 6];
    for (int k = 0; k < 8; k++) {
      uint32_t &p = vector.p[k];
      uint32_t &v = vector.v[k];
      switch (mode) {
        case 0:  // any bit pattern
          p = bits();
          v = bits();
          break;
        case 1:  // close exponents
          p = finite(base - 6, base + 6, kept);
          v = finite(254 - base - 6, 254 - base + 6, kept);
          break;
        case 2:  // pairs that cancel, plus small terms
          if (k % 2 == 0 || chance(15)) {
            p = finite(base - 20, base + 20, kept);
            v = finite(100, 150, kept);
          } else {
            p = vector.p[k - 1] ^ (chance(90) ? 0x80000000u : 0u);
            v = vector.v[k - 1];
          }
          break;
        case 3:  // any finite exponents
          p = finite(0, 254, kept);
          v = finite(0, 254, kept);
          break;
        case 4:  // subnormal operands and results
          p = finite(0, 40, kept);
          v = chance(50) ? finite(0, 20, kept) : finite(60, 140, kept);
          break;
        case 5:  // overflow
          p = finite(180, 254, kept);
          v = finite(180, 254, kept);
          break;
        case 6:  // zeros among finite values
          p = chance(50) ? (chance(50) ? kNegativeZero : kPositiveZero) : finite(60, 190, kept);
          v = chance(30) ? (chance(50) ? kNegativeZero : kPositiveZero) : finite(60, 190, kept);
          break;
        case 7:  // specials sprinkled in
          p = chance(25) ? special() : finite(base - 30, base + 30, kept);
          v = chance(25) ? special() : finite(100, 150, kept);
          break;
        case 8:  // ties: terms 23 to 26 binades apart
          p = finite(base - range(0, 1) - (chance(50) ? range(23, 26) : 0), base, std::min(kept, 3));
          v = finite(127, 127, std::min(kept, 2));
          break;
        case 9:  // near the subnormal boundary
          p = finite(0, 24, kept);
          v = finite(100, 130, kept);
          break;
        default:  // near the overflow boundary
          p = finite(250, 254, chance(50) ? 23 : kept) | (chance(70) ? 0x007ffff0u : 0u);
          v = finite(126, 128, kept);
          break;
      }
    }
    return vector;
  }

  uint64_t next_double() {
    uint64_t bits = rng_();
    switch (rng_() % 5) {
      case 0:
        return bits;
      case 1:  // FP32 range and its edges
        return (bits & 0x800fffffffffffffull) | (uint64_t(range(860, 1160)) << 52);
      case 2:  // ties and near ties in the FP32 window
        return ((bits & 0x800fffffe0000000ull) | (uint64_t(range(860, 1160)) << 52)) +
               uint64_t(range(0, 2)) * 0x10000000ull - 1 + uint64_t(range(0, 2));
      case 3:  // subnormal boundary
        return (bits & 0x800fffffffffffffull) | (uint64_t(range(865, 900)) << 52);
      default:  // overflow boundary
        return (bits & 0x800fffffffffffffull) | (uint64_t(range(1145, 1153)) << 52);
    }
  }

 private:
  std::mt19937_64 rng_;
};

// ============================================================================
// Reference conversion
// ============================================================================
uint32_t reference_convert(uint64_t bits) {
  if (((bits >> 52) & 0x7ff) == 0x7ff && (bits & 0xfffffffffffffull) != 0)
    return kQuietNan;
  volatile double value = bits_double(bits);
  volatile float narrowed = float(value);
  return float_bits(narrowed);
}

std::vector<uint64_t> directed_doubles() {
  std::vector<uint64_t> list;
  const double edges[] = {
      0.0,
      1.0,
      3.4028234663852886e38,                    // largest finite FP32
      std::ldexp(1.0, 128),
      std::ldexp(1.0, 127),
      std::ldexp(2.0 - std::ldexp(1.0, -24), 127),  // halfway to 2^128
      std::ldexp(1.0, -126),
      std::ldexp(1.0 - std::ldexp(1.0, -24), -126),
      std::ldexp(1.0, -149),
      std::ldexp(1.0, -150),
      std::ldexp(3.0, -150),
      std::ldexp(5.0, -150),
      std::ldexp(1.0, -151),
      std::ldexp(1.0, -1022),
      std::ldexp(1.0, -1074),
      1.0 + std::ldexp(1.0, -24),
      1.0 + std::ldexp(3.0, -24),
  };
  for (double edge : edges) {
    uint64_t bits = double_bits(edge);
    for (int64_t step = -3; step <= 3; step++) {
      list.push_back(bits + uint64_t(step));
      list.push_back((bits + uint64_t(step)) ^ 0x8000000000000000ull);
    }
  }
  const uint64_t raw[] = {0x7ff0000000000000ull, 0xfff0000000000000ull, 0x7ff8000000000000ull,
                          0xfff8000000000000ull, 0x7ff0000000000001ull, 0x7ff4000000000000ull,
                          0xffffffffffffffffull, 0x000fffffffffffffull, 0x8000000000000001ull,
                          0x7fefffffffffffffull, 0xffefffffffffffffull, 0x8000000000000000ull};
  for (uint64_t bits : raw)
    list.push_back(bits);
  return list;
}

// ============================================================================
// Rounding self-check against the host's extended precision
// ============================================================================
long check_rounding(Generator &generator, long count) {
  long failures = 0;
  for (long i = 0; i < count; i++) {
    uint64_t magnitude = (uint64_t(generator.bits()) << 32 | generator.bits()) >> generator.range(0, 63);
    if (generator.chance(30))
      magnitude &= ~((uint64_t(1) << generator.range(0, 40)) - 1);
    int scale = generator.range(-320, 270);
    bool negative = generator.chance(50);
    if (magnitude == 0)
      continue;
    uint32_t model = round_binary32(negative, magnitude, scale, nullptr);
    volatile long double exact = std::ldexp((long double)magnitude, scale);
    volatile float host = float(negative ? -exact : exact);
    if (model != float_bits(host)) {
      if (failures < kReportLimit)
        std::printf("rounding self-check: %016llx * 2^%d gives %08x, host %08x\n",
                    (unsigned long long)magnitude, scale, model, float_bits(host));
      failures++;
    }
  }
  return failures;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  long vector_count = 3000000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    if (std::strncmp(argv[i], "+vectors=", 9) == 0)
      vector_count = std::atol(argv[i] + 9);
    else if (std::strncmp(argv[i], "+seed=", 6) == 0)
      seed = std::strtoull(argv[i] + 6, nullptr, 0);
  }
  Generator generator(seed);

  long rounding_failures = check_rounding(generator, 1000000);

  // Stimulus
  std::vector<Vector> vectors = directed_cases();
  size_t directed = vectors.size();
  vectors.reserve(directed + size_t(vector_count));
  for (long i = 0; i < vector_count; i++)
    vectors.push_back(generator.next());
  std::vector<uint64_t> doubles = directed_doubles();
  size_t directed_double_count = doubles.size();

  std::vector<uint32_t> expected(vectors.size());
  std::vector<Dot32Trace> traces(vectors.size());
  for (size_t i = 0; i < vectors.size(); i++)
    expected[i] = reference_dot32(vectors[i].p, vectors[i].v, &traces[i]);

  // Reset
  auto *bench = new Vdot32_bench;
  uint64_t edge = 0;
  auto step = [&]() {
    bench->clk = 0;
    bench->eval();
    bench->clk = 1;
    bench->eval();
    edge++;
  };
  bench->rst_n = 0;
  bench->in_valid = 0;
  bench->cvt_in = 0;
  for (int i = 0; i < 4; i++)
    step();
  bench->rst_n = 1;

  // Run
  std::deque<Expected> dot_queue;
  std::deque<Expected> convert_queue;
  size_t next_vector = 0;
  size_t converted = 0;
  long dot_failures = 0;
  long convert_failures = 0;
  long dot_checked = 0;
  long convert_checked = 0;
  long protocol_failures = 0;

  while (next_vector < vectors.size() || !dot_queue.empty()) {
    bool issue = next_vector < vectors.size() && (next_vector < directed || generator.chance(90));
    bench->in_valid = issue;
    if (issue) {
      const Vector &vector = vectors[next_vector];
      for (int k = 0; k < 8; k++) {
        bench->p_in[k] = vector.p[k];
        bench->v_in[k] = vector.v[k];
        bench->split_in[k] = generator.bits();
      }
      dot_queue.push_back({edge + kDotLatency, expected[next_vector], next_vector, 0});
      next_vector++;
    } else {
      for (int k = 0; k < 8; k++) {
        bench->p_in[k] = generator.bits();
        bench->v_in[k] = generator.bits();
      }
    }

    uint64_t bits = converted < directed_double_count ? doubles[converted] : generator.next_double();
    bench->cvt_in = bits;
    convert_queue.push_back({edge + kConvertLatency, reference_convert(bits), converted, bits});
    converted++;

    step();

    // Reduction result
    bool due = !dot_queue.empty() && dot_queue.front().due == edge;
    if (bench->out_valid != due) {
      if (protocol_failures < kReportLimit)
        std::printf("edge %llu: out_valid %d, expected %d\n", (unsigned long long)edge, bench->out_valid,
                    due);
      protocol_failures++;
    }
    if (due) {
      Expected item = dot_queue.front();
      dot_queue.pop_front();
      dot_checked++;
      if (item.index < directed)
        std::printf("directed %-52s -> %08x (expected %08x)\n", vectors[item.index].name.c_str(),
                    bench->result, item.value);
      if (bench->result != item.value) {
        if (dot_failures < kReportLimit) {
          const Vector &vector = vectors[item.index];
          std::printf("MISMATCH %s (vector %zu): result %08x, expected %08x\n", vector.name.c_str(),
                      item.index, bench->result, item.value);
          for (int k = 0; k < 8; k++)
            std::printf("    p[%d] %08x  v[%d] %08x\n", k, vector.p[k], k, vector.v[k]);
        }
        dot_failures++;
      }
    }

    // Conversion result
    if (!convert_queue.empty() && convert_queue.front().due == edge) {
      Expected item = convert_queue.front();
      convert_queue.pop_front();
      convert_checked++;
      if (bench->cvt_out != item.value) {
        if (convert_failures < kReportLimit)
          std::printf("MISMATCH conversion %016llx: result %08x, expected %08x\n",
                      (unsigned long long)item.input,
                      bench->cvt_out, item.value);
        convert_failures++;
      }
    }
  }

  // Coverage of the cases that matter
  long special = 0, exact_zero = 0, window_loss = 0, below_window = 0, ties = 0, overflow = 0;
  long subnormal = 0, flushed = 0, inexact = 0;
  for (const Dot32Trace &trace : traces) {
    special += trace.special;
    exact_zero += trace.exact_zero;
    window_loss += trace.window_loss;
    below_window += trace.below_window;
    ties += trace.tie;
    overflow += trace.overflow;
    subnormal += trace.subnormal;
    flushed += trace.flushed;
    inexact += trace.inexact;
  }
  std::printf("seed %llu, %zu reduction vectors (%zu directed), %ld conversions\n",
              (unsigned long long)seed, vectors.size(), directed, convert_checked);
  std::printf("reduction cases: special %ld, exact zero %ld, jammed %ld, below window %ld, ties %ld, "
              "inexact %ld, overflow %ld, subnormal %ld, rounded to zero %ld\n",
              special, exact_zero, window_loss, below_window, ties, inexact, overflow, subnormal,
              flushed);
  std::printf("rounding self-check mismatches: %ld\n", rounding_failures);
  std::printf("reduction mismatches: %ld of %ld, valid mismatches: %ld\n", dot_failures, dot_checked,
              protocol_failures);
  std::printf("conversion mismatches: %ld of %ld\n", convert_failures, convert_checked);

  bool failed = rounding_failures || dot_failures || protocol_failures || convert_failures ||
                dot_checked != long(vectors.size());
  std::printf("%s\n", failed ? "FAIL" : "PASS");
  bench->final();
  delete bench;
  return failed ? 1 : 0;
}
