// ============================================================================
// fma64_test.cpp : FMA lane and adder against the C library
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfma64_unit.h"
#include "fp64_reference.h"
#include "verilated.h"

namespace {

constexpr uint64_t kSign = 0x8000000000000000ull;
constexpr uint64_t kFraction = 0x000FFFFFFFFFFFFFull;

uint64_t pack(uint64_t sign, int64_t exponent, uint64_t fraction) {
  return (sign << 63) | (uint64_t(exponent & 0x7FF) << 52) | (fraction & kFraction);
}

int64_t clamp(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : (value > high ? high : value);
}

int64_t exponent_of(uint64_t bits) { return int64_t((bits >> 52) & 0x7FF); }

// ============================================================================
// Operand generator
// ============================================================================

class Generator {
 public:
  explicit Generator(uint64_t seed) : rng_(seed) {}

  uint64_t bits() { return rng_(); }
  uint64_t below(uint64_t limit) { return rng_() % limit; }
  int64_t between(int64_t low, int64_t high) { return low + int64_t(below(uint64_t(high - low + 1))); }
  bool percent(unsigned chance) { return below(100) < chance; }
  uint64_t sign() { return rng_() & 1; }

  // Fractions with sparse, dense and run patterns, which make ties and long
  // carries far more likely than uniform bits do
  uint64_t fraction() {
    switch (below(9)) {
      case 0:
      case 1:
      case 2: return bits() & kFraction;
      case 3: return bits() & bits() & bits() & kFraction;
      case 4: return (bits() | bits() | bits()) & kFraction;
      case 5: return kFraction >> below(53);
      case 6: return (kFraction << below(53)) & kFraction;
      case 7: return (uint64_t(1) << below(52)) | (uint64_t(1) << below(52));
      default: return (bits() & kFraction) & ~(kFraction >> below(53));
    }
  }

  // Fraction of at most `width` significant bits, so short products are exact
  uint64_t short_fraction(int width) { return (bits() & kFraction) & ~(kFraction >> width); }

  uint64_t normal(int64_t exponent) { return pack(sign(), clamp(exponent, 1, 2046), fraction()); }

  uint64_t subnormal() {
    uint64_t value = fraction();
    if (value == 0) value = 1;
    return pack(sign(), 0, value);
  }

  uint64_t special() {
    static const uint64_t table[] = {
        0x0000000000000000ull, 0x0000000000000001ull, 0x000FFFFFFFFFFFFFull, 0x0010000000000000ull,
        0x3FF0000000000000ull, 0x7FEFFFFFFFFFFFFFull, 0x7FF0000000000000ull, 0x7FF8000000000000ull,
        0x7FF0000000000001ull, 0x7FF4000000000000ull, 0x7FFFFFFFFFFFFFFFull, 0x0008000000000000ull,
        0x3FEFFFFFFFFFFFFFull, 0x4340000000000000ull};
    uint64_t value = table[below(sizeof table / sizeof table[0])];
    return value | (sign() << 63);
  }

  uint64_t any() {
    switch (below(6)) {
      case 0: return special();
      case 1: return subnormal();
      case 2: return bits();
      default: return normal(between(1, 2046));
    }
  }

 private:
  std::mt19937_64 rng_;
};

struct FmaVector {
  uint64_t a, x, r;
};

struct AddVector {
  uint64_t a, b;
};

// ============================================================================
// FMA vectors
// ============================================================================

FmaVector random_fma(Generator& gen) {
  FmaVector v{};
  unsigned kind = unsigned(gen.below(100));

  if (kind < 10) {
    // Raw bit patterns
    v = {gen.bits(), gen.bits(), gen.bits()};
  } else if (kind < 25) {
    // Normals with the addend near the product
    int64_t ea = gen.between(1, 2046);
    int64_t eb = clamp(gen.between(1, 2046), 1023 - ea + 30, 1023 - ea + 2020);
    v.a = gen.normal(ea);
    v.x = gen.normal(eb);
    v.r = gen.normal(ea + eb - 1023 + gen.between(-60, 60));
  } else if (kind < 35) {
    // Addend equal or close to the rounded product
    v.a = gen.normal(gen.between(700, 1300));
    v.x = gen.normal(gen.between(700, 1300));
    uint64_t product = rounded_product(v.a, v.x);
    int64_t offset = gen.between(-2, 2);
    v.r = (product & kSign) | ((product & ~kSign) + uint64_t(offset));
  } else if (kind < 43) {
    // Exact cancellation: short significands make the product exact
    v.a = pack(gen.sign(), gen.between(600, 1400), gen.short_fraction(gen.between(0, 26)));
    v.x = pack(gen.sign(), gen.between(600, 1400), gen.short_fraction(gen.between(0, 26)));
    v.r = rounded_product(v.a, v.x);
  } else if (kind < 53) {
    // Addend dominating or negligible
    int64_t ea = gen.between(300, 1700);
    int64_t eb = gen.between(300, 1700);
    int64_t distance = gen.between(50, 220) * (gen.sign() ? 1 : -1);
    v.a = gen.normal(ea);
    v.x = gen.normal(eb);
    v.r = gen.normal(ea + eb - 1023 + distance);
  } else if (kind < 61) {
    // Near overflow
    int64_t target = gen.between(2035, 2052);
    int64_t ea = gen.between(1030, 2046);
    v.a = gen.normal(ea);
    v.x = gen.normal(target - ea + 1023);
    v.r = gen.percent(50) ? gen.normal(gen.between(2040, 2046)) : gen.any();
  } else if (kind < 71) {
    // Near underflow, subnormal results
    int64_t target = gen.between(-60, 20);
    int64_t ea = gen.between(1, 1023);
    v.a = gen.normal(ea);
    v.x = gen.normal(target - ea + 1023);
    switch (gen.below(4)) {
      case 0: v.r = gen.subnormal(); break;
      case 1: v.r = pack(gen.sign(), 0, 0); break;
      case 2: v.r = gen.normal(gen.between(1, 3)); break;
      default: v.r = rounded_product(v.a, v.x) ^ (gen.sign() << 63); break;
    }
  } else if (kind < 81) {
    // Subnormal factors against a large one
    uint64_t small = gen.subnormal();
    uint64_t large = gen.normal(gen.between(900, 2046));
    if (gen.sign()) {
      v = {small, large, 0};
    } else {
      v = {large, small, 0};
    }
    int64_t product_exp = exponent_of(large) - 1023 - 1074 + 1023 + 52;
    switch (gen.below(4)) {
      case 0: v.r = gen.subnormal(); break;
      case 1: v.r = gen.normal(product_exp + gen.between(-60, 10)); break;
      case 2: v.r = rounded_product(v.a, v.x) ^ (gen.sign() << 63); break;
      default: v.r = gen.any(); break;
    }
  } else if (kind < 90) {
    // Specials mixed with ordinary operands
    v.a = gen.percent(40) ? gen.special() : gen.any();
    v.x = gen.percent(40) ? gen.special() : gen.any();
    v.r = gen.percent(40) ? gen.special() : gen.any();
  } else {
    // Short significands near a power of two: many exact ties
    int64_t ea = gen.between(900, 1150);
    int64_t eb = gen.between(900, 1150);
    v.a = pack(gen.sign(), ea, gen.short_fraction(gen.between(1, 30)));
    v.x = pack(gen.sign(), eb, gen.short_fraction(gen.between(1, 30)));
    v.r = pack(gen.sign(), clamp(ea + eb - 1023 + gen.between(-2, 56), 1, 2046), gen.short_fraction(gen.between(0, 8)));
  }
  return v;
}

// ============================================================================
// Adder vectors
// ============================================================================

AddVector random_add(Generator& gen) {
  AddVector v{};
  unsigned kind = unsigned(gen.below(100));

  if (kind < 15) {
    v = {gen.bits(), gen.bits()};
  } else if (kind < 35) {
    int64_t ea = gen.between(1, 2046);
    v.a = gen.normal(ea);
    v.b = gen.normal(ea + gen.between(-3, 3));
  } else if (kind < 45) {
    v.a = gen.percent(80) ? gen.normal(gen.between(1, 2046)) : gen.subnormal();
    v.b = (v.a ^ kSign) + uint64_t(gen.between(-2, 2));
  } else if (kind < 60) {
    int64_t ea = gen.between(1, 2046);
    v.a = gen.normal(ea);
    v.b = gen.normal(ea + gen.between(-70, 70));
  } else if (kind < 68) {
    v.a = gen.normal(gen.between(2040, 2046));
    v.b = gen.normal(gen.between(2040, 2046));
  } else if (kind < 80) {
    v.a = gen.subnormal();
    v.b = gen.percent(50) ? gen.subnormal() : gen.normal(gen.between(1, 4));
  } else if (kind < 90) {
    v.a = gen.percent(40) ? gen.special() : gen.any();
    v.b = gen.percent(40) ? gen.special() : gen.any();
  } else {
    int64_t ea = gen.between(1, 2046);
    v.a = pack(gen.sign(), ea, gen.short_fraction(gen.between(0, 12)));
    v.b = pack(gen.sign(), clamp(ea - gen.between(0, 60), 1, 2046), gen.short_fraction(gen.between(0, 12)));
  }
  if (gen.percent(50)) std::swap(v.a, v.b);
  return v;
}

// ============================================================================
// Directed vectors
// ============================================================================

const std::vector<uint64_t>& corner_values() {
  static const std::vector<uint64_t> values = [] {
    const uint64_t magnitudes[] = {
        0x0000000000000000ull, 0x0000000000000001ull, 0x0000000000000003ull, 0x000FFFFFFFFFFFFFull,
        0x0010000000000000ull, 0x0010000000000001ull, 0x3CA0000000000000ull, 0x3FF0000000000000ull,
        0x3FF0000000000001ull, 0x3FEFFFFFFFFFFFFFull, 0x4330000000000000ull, 0x7FE0000000000000ull,
        0x7FEFFFFFFFFFFFFFull, 0x7FF0000000000000ull, 0x7FF8000000000000ull, 0x7FF0000000000001ull,
        0x7FF7FFFFFFFFFFFFull, 0x7FFC000000000001ull};
    std::vector<uint64_t> list;
    for (uint64_t magnitude : magnitudes) {
      list.push_back(magnitude);
      list.push_back(magnitude | kSign);
    }
    return list;
  }();
  return values;
}

std::vector<FmaVector> directed_fma() {
  std::vector<FmaVector> list;
  const auto& values = corner_values();
  for (uint64_t a : values)
    for (uint64_t x : values)
      for (uint64_t r : values) list.push_back({a, x, r});

  // Smallest subnormal times large factors, where the product has 52 leading zeros
  for (int64_t exponent = 1000; exponent <= 2046; exponent += 3) {
    const uint64_t addends[] = {0x0000000000000001ull, 0x8000000000000007ull, 0x0010000000000000ull,
                                pack(0, exponent - 1074 - 30, 0x123456789ABCDull)};
    for (uint64_t r : addends) {
      list.push_back({0x0000000000000001ull, pack(0, exponent, 0xFFFFFFFFFFFFFull), r});
      list.push_back({0x8000000000000005ull, pack(1, exponent, 0x0000000000001ull), r});
    }
  }
  return list;
}

std::vector<AddVector> directed_add() {
  std::vector<AddVector> list;
  const auto& values = corner_values();
  for (uint64_t a : values)
    for (uint64_t b : values) list.push_back({a, b});
  return list;
}

// ============================================================================
// Run
// ============================================================================

struct Pending {
  uint64_t operand[3];
  Result expected;
  uint64_t issue;
};

struct Score {
  const char* name;
  uint64_t passed = 0;
  uint64_t failed = 0;
};

}  // namespace

int main(int argc, char** argv) {
  uint64_t vectors = 4000000;
  uint64_t seed = 1;
  unsigned report_limit = 10;
  for (int index = 1; index < argc; ++index) {
    if (!std::strcmp(argv[index], "--vectors") && index + 1 < argc) vectors = std::strtoull(argv[++index], nullptr, 0);
    else if (!std::strcmp(argv[index], "--seed") && index + 1 < argc) seed = std::strtoull(argv[++index], nullptr, 0);
  }

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vfma64_unit>(context.get());
  Generator gen(seed);

  std::vector<FmaVector> fma_list = directed_fma();
  std::vector<AddVector> add_list = directed_add();
  const uint64_t fma_directed = fma_list.size();
  const uint64_t add_directed = add_list.size();

  uint64_t edge = 0;
  auto tick = [&] {
    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    ++edge;
  };

  top->clk = 0;
  top->rst_n = 0;
  top->fma_valid = 0;
  top->add_valid = 0;
  for (int count = 0; count < 4; ++count) tick();
  top->rst_n = 1;
  tick();

  const uint64_t fma_delay = 2 + top->fma_latency;
  const uint64_t add_delay = top->add_latency - 1;
  std::deque<Pending> fma_queue;
  std::deque<Pending> add_queue;
  Score fma_score{"fma64"};
  Score add_score{"fp64_add"};

  auto check = [&](Score& score, std::deque<Pending>& queue, uint64_t delay, uint64_t bits, unsigned flags, int operands) {
    if (queue.empty()) {
      std::printf("%s: output with nothing in flight at edge %llu\n", score.name, (unsigned long long)edge);
      ++score.failed;
      return;
    }
    Pending item = queue.front();
    queue.pop_front();
    bool good = bits == item.expected.bits && flags == item.expected.flags && edge == item.issue + delay;
    if (good) {
      ++score.passed;
      return;
    }
    if (score.failed++ < report_limit) {
      std::printf("%s mismatch:", score.name);
      for (int index = 0; index < operands; ++index) std::printf(" %016llx", (unsigned long long)item.operand[index]);
      std::printf(" expected %016llx/%x got %016llx/%x latency %llu\n", (unsigned long long)item.expected.bits,
                  item.expected.flags, (unsigned long long)bits, flags, (unsigned long long)(edge - item.issue));
    }
  };

  const uint64_t total = vectors + std::max(fma_directed, add_directed);
  for (uint64_t step = 0; step < total + 16; ++step) {
    bool issue = step < total;
    FmaVector f{};
    AddVector s{};
    if (issue) {
      f = step < fma_directed ? fma_list[step] : random_fma(gen);
      s = step < add_directed ? add_list[step] : random_add(gen);
    }
    top->fma_valid = issue;
    top->fma_a = f.a;
    top->fma_x = f.x;
    top->fma_r = f.r;
    top->add_valid = issue;
    top->add_a = s.a;
    top->add_b = s.b;
    tick();
    if (issue) {
      fma_queue.push_back({{f.a, f.x, f.r}, reference_fma(f.a, f.x, f.r), edge});
      add_queue.push_back({{s.a, s.b, 0}, reference_add(s.a, s.b), edge});
    }
    if (top->fma_out_valid) check(fma_score, fma_queue, fma_delay, top->fma_result, top->fma_flags, 3);
    if (top->add_out_valid) check(add_score, add_queue, add_delay, top->add_sum, top->add_flags, 2);
  }

  fma_score.failed += fma_queue.size();
  add_score.failed += add_queue.size();
  top->final();

  std::printf("fma64: %llu vectors (%llu directed), seed %llu\n", (unsigned long long)(fma_score.passed + fma_score.failed),
              (unsigned long long)fma_directed, (unsigned long long)seed);
  std::printf("fma64: %llu passed, %llu failed\n", (unsigned long long)fma_score.passed, (unsigned long long)fma_score.failed);
  std::printf("fp64_add: %llu vectors (%llu directed), seed %llu\n", (unsigned long long)(add_score.passed + add_score.failed),
              (unsigned long long)add_directed, (unsigned long long)seed);
  std::printf("fp64_add: %llu passed, %llu failed\n", (unsigned long long)add_score.passed, (unsigned long long)add_score.failed);
  std::printf("%llu passed, %llu failed\n", (unsigned long long)(fma_score.passed + add_score.passed),
              (unsigned long long)(fma_score.failed + add_score.failed));
  return (fma_score.failed + add_score.failed) == 0 ? 0 : 1;
}
