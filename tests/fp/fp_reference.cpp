// FP32 unit test reference
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <random>

#include "svdpi.h"

namespace {

// Span the whole product and addend range in one integer. Bit 0 weighs
// 2^-300, below the least significant bit of the smallest product.
constexpr int WORDS = 9;
constexpr int BIAS = 300;

struct Wide {
  uint64_t word[WORDS];
};

void wide_clear(Wide &value) { std::memset(value.word, 0, sizeof(value.word)); }

void wide_place(Wide &value, uint64_t bits, int position) {
  wide_clear(value);
  int index = position / 64;
  int offset = position % 64;
  value.word[index] = bits << offset;
  if (offset != 0 && index + 1 < WORDS) {
    value.word[index + 1] = bits >> (64 - offset);
  }
}

int wide_compare(const Wide &x, const Wide &y) {
  for (int i = WORDS - 1; i >= 0; i--) {
    if (x.word[i] != y.word[i]) {
      return x.word[i] > y.word[i] ? 1 : -1;
    }
  }
  return 0;
}

Wide wide_add(const Wide &x, const Wide &y) {
  Wide out;
  unsigned __int128 carry = 0;
  for (int i = 0; i < WORDS; i++) {
    unsigned __int128 total = (unsigned __int128)x.word[i] + y.word[i] + carry;
    out.word[i] = (uint64_t)total;
    carry = total >> 64;
  }
  return out;
}

Wide wide_subtract(const Wide &x, const Wide &y) {
  Wide out;
  int borrow = 0;
  for (int i = 0; i < WORDS; i++) {
    __int128 difference = (__int128)x.word[i] - y.word[i] - borrow;
    borrow = difference < 0;
    out.word[i] = (uint64_t)difference;
  }
  return out;
}

int wide_top_bit(const Wide &value) {
  for (int i = WORDS - 1; i >= 0; i--) {
    if (value.word[i] != 0) {
      return i * 64 + 63 - __builtin_clzll(value.word[i]);
    }
  }
  return -1;
}

int wide_bit(const Wide &value, int position) {
  if (position < 0) {
    return 0;
  }
  return (value.word[position / 64] >> (position % 64)) & 1;
}

bool wide_any_below(const Wide &value, int position) {
  for (int i = 0; i < position; i++) {
    if (wide_bit(value, i)) {
      return true;
    }
  }
  return false;
}

struct Operand {
  uint32_t sign;
  uint32_t exponent;
  uint32_t fraction;
  bool zero;
  bool infinite;
  bool nan;
};

Operand decode(uint32_t bits) {
  Operand op;
  op.sign = bits >> 31;
  op.exponent = (bits >> 23) & 0xFF;
  op.fraction = bits & 0x7FFFFF;
  op.zero = op.exponent == 0;
  op.infinite = op.exponent == 0xFF && op.fraction == 0;
  op.nan = op.exponent == 0xFF && op.fraction != 0;
  return op;
}

constexpr uint32_t QUIET_NAN = 0x7FC00000u;

// Coverage of the rounding and range cases seen by the reference
struct FmaCoverage {
  uint64_t total;
  uint64_t nan;
  uint64_t infinite_operand;
  uint64_t subnormal_input;
  uint64_t zero_both;
  uint64_t negative_zero;
  uint64_t exact_cancel;
  uint64_t deep_cancel;
  uint64_t tie;
  uint64_t flushed;
  uint64_t rounded_to_min_normal;
  uint64_t overflow;
  uint64_t rounded_to_overflow;
  uint64_t addend_below_product;
  uint64_t product_below_addend;
  uint64_t carry_out;
  uint64_t checked_against_libm;
};

FmaCoverage coverage;
uint64_t libm_mismatches;

uint32_t fma_exact(uint32_t a_bits, uint32_t b_bits, uint32_t c_bits) {
  Operand a = decode(a_bits);
  Operand b = decode(b_bits);
  Operand c = decode(c_bits);
  coverage.total++;
  bool subnormal = (a.zero && a.fraction != 0) || (b.zero && b.fraction != 0) || (c.zero && c.fraction != 0);
  coverage.subnormal_input += subnormal;

  // Special operands
  uint32_t product_sign = a.sign ^ b.sign;
  bool product_infinite = a.infinite || b.infinite;
  bool product_zero = a.zero || b.zero;
  if (a.nan || b.nan || c.nan || (a.infinite && b.zero) || (a.zero && b.infinite) ||
      (product_infinite && c.infinite && product_sign != c.sign)) {
    coverage.nan++;
    return QUIET_NAN;
  }
  if (product_infinite || c.infinite) {
    coverage.infinite_operand++;
    uint32_t sign = product_infinite ? product_sign : c.sign;
    return (sign << 31) | 0x7F800000u;
  }
  if (product_zero && c.zero) {
    coverage.zero_both++;
    uint32_t sign = product_sign & c.sign;
    coverage.negative_zero += sign;
    return sign << 31;
  }

  // Exact operands as integers scaled by 2^BIAS
  Wide product;
  Wide addend;
  wide_clear(product);
  wide_clear(addend);
  if (!product_zero) {
    uint64_t significand = (uint64_t)(0x800000u | a.fraction) * (0x800000u | b.fraction);
    wide_place(product, significand, (int)(a.exponent + b.exponent) - 300 + BIAS);
  }
  if (!c.zero) {
    wide_place(addend, 0x800000u | c.fraction, (int)c.exponent - 150 + BIAS);
  }
  int product_top = wide_top_bit(product);
  int addend_top = wide_top_bit(addend);
  if (product_top >= 0 && addend_top >= 0) {
    coverage.addend_below_product += addend_top < product_top - 48;
    coverage.product_below_addend += product_top < addend_top - 24;
  }

  // Signed sum
  Wide sum;
  uint32_t sign;
  if (product_zero || c.zero || product_sign == c.sign) {
    sum = wide_add(product, addend);
    sign = product_zero ? c.sign : product_sign;
  } else {
    int order = wide_compare(product, addend);
    if (order == 0) {
      coverage.exact_cancel++;
      return 0;
    }
    sum = order > 0 ? wide_subtract(product, addend) : wide_subtract(addend, product);
    sign = order > 0 ? product_sign : c.sign;
  }

  // Round to 24 bits with an unbounded exponent
  int top = wide_top_bit(sum);
  int larger_top = product_top > addend_top ? product_top : addend_top;
  coverage.deep_cancel += top < larger_top - 24;
  uint64_t significand = 0;
  for (int i = 0; i < 24; i++) {
    significand = (significand << 1) | wide_bit(sum, top - i);
  }
  int round = wide_bit(sum, top - 24);
  bool sticky = wide_any_below(sum, top - 24);
  int exponent = top - BIAS + 127;
  coverage.tie += round && !sticky;
  if (round && (sticky || (significand & 1))) {
    significand++;
    if (significand == (1u << 24)) {
      significand >>= 1;
      exponent++;
      coverage.carry_out++;
    }
  }

  // Flush below 2^-126 and saturate at 2^128
  if (exponent <= 0) {
    coverage.flushed++;
    return sign << 31;
  }
  if (exponent == 1 && top - BIAS + 127 == 0) {
    coverage.rounded_to_min_normal++;
  }
  if (exponent >= 255) {
    coverage.overflow++;
    coverage.rounded_to_overflow += top - BIAS + 127 == 254;
    return (sign << 31) | 0x7F800000u;
  }
  return (sign << 31) | ((uint32_t)exponent << 23) | (uint32_t)(significand & 0x7FFFFF);
}

// Cross-check the reference against the C library where the rules agree
void check_against_libm(uint32_t a_bits, uint32_t b_bits, uint32_t c_bits, uint32_t expected) {
  Operand a = decode(a_bits);
  Operand b = decode(b_bits);
  Operand c = decode(c_bits);
  if (a.nan || b.nan || c.nan) {
    return;
  }
  uint32_t flushed[3] = {a_bits, b_bits, c_bits};
  for (uint32_t &bits : flushed) {
    if (((bits >> 23) & 0xFF) == 0) {
      bits &= 0x80000000u;
    }
  }
  float x;
  float y;
  float z;
  std::memcpy(&x, &flushed[0], 4);
  std::memcpy(&y, &flushed[1], 4);
  std::memcpy(&z, &flushed[2], 4);
  float value = std::fmaf(x, y, z);
  if (std::isnan(value)) {
    if (expected != QUIET_NAN) {
      libm_mismatches++;
    }
    coverage.checked_against_libm++;
    return;
  }
  if (value != 0.0f && !std::isinf(value) && std::fabs(value) < std::ldexp(1.0f, -125)) {
    return;
  }
  uint32_t libm_bits;
  std::memcpy(&libm_bits, &value, 4);
  coverage.checked_against_libm++;
  if (libm_bits != expected) {
    if (libm_mismatches < 10) {
      std::printf("reference disagrees with fmaf: %08x %08x %08x ref %08x libm %08x\n", a_bits, b_bits, c_bits,
                  expected, libm_bits);
    }
    libm_mismatches++;
  }
}

// Operand generators
std::mt19937_64 generator(20261222);

uint32_t random_bits() { return (uint32_t)generator(); }

uint32_t random_range(uint32_t low, uint32_t high) {
  return low + (uint32_t)(generator() % (uint64_t)(high - low + 1));
}

uint32_t make_float(uint32_t sign, int exponent, uint32_t fraction) {
  return (sign << 31) | ((uint32_t)exponent << 23) | (fraction & 0x7FFFFF);
}

uint32_t random_normal(int low, int high) {
  return make_float(random_range(0, 1), (int)random_range(low, high), random_bits());
}

// Fractions with few significant bits make exact products and ties likely
uint32_t short_fraction() {
  int bits = (int)random_range(0, 11);
  uint32_t fraction = random_bits() & ((1u << bits) - 1);
  return fraction << (23 - bits);
}

const uint32_t SPECIALS[] = {
    0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u, 0xFFC00000u, 0x7F800001u, 0xFFFFFFFFu,
    0x00000001u, 0x807FFFFFu, 0x00400000u, 0x00800000u, 0x80800000u, 0x00FFFFFFu, 0x7F7FFFFFu, 0xFF7FFFFFu,
    0x3F800000u, 0xBF800000u, 0x3F800001u, 0x3FFFFFFFu, 0x40000000u, 0xC0000000u, 0x33800000u, 0x34000000u,
    0x1F800000u, 0x20000000u, 0x5F800000u, 0x60000000u, 0x3F000000u, 0x7F000000u, 0x01000000u, 0x0C800000u,
};
constexpr int SPECIAL_COUNT = sizeof(SPECIALS) / sizeof(SPECIALS[0]);

uint64_t vector_index;

void next_vector(uint32_t &a, uint32_t &b, uint32_t &c) {
  uint64_t index = vector_index++;
  uint64_t special_triples = (uint64_t)SPECIAL_COUNT * SPECIAL_COUNT * SPECIAL_COUNT;

  // Every triple of the special values first
  if (index < special_triples) {
    a = SPECIALS[index % SPECIAL_COUNT];
    b = SPECIALS[(index / SPECIAL_COUNT) % SPECIAL_COUNT];
    c = SPECIALS[index / SPECIAL_COUNT / SPECIAL_COUNT];
    return;
  }

  switch (generator() % 13) {
    case 0: {
      // Raw bit patterns
      a = random_bits();
      b = random_bits();
      c = random_bits();
      break;
    }
    case 1: {
      // Product and addend of similar size
      int exponent_a = (int)random_range(64, 190);
      int exponent_b = (int)random_range(64, 190);
      int product = exponent_a + exponent_b - 127;
      a = make_float(random_range(0, 1), exponent_a, random_bits());
      b = make_float(random_range(0, 1), exponent_b, random_bits());
      int exponent_c = product + (int)random_range(0, 6) - 3;
      c = make_float(random_range(0, 1), exponent_c < 1 ? 1 : exponent_c > 254 ? 254 : exponent_c, random_bits());
      break;
    }
    case 2: {
      // Cancellation against the rounded product, exact for short fractions
      bool exact = generator() % 2;
      a = exact ? make_float(random_range(0, 1), (int)random_range(80, 170), short_fraction()) : random_normal(80, 170);
      b = exact ? make_float(random_range(0, 1), (int)random_range(80, 170), short_fraction()) : random_normal(80, 170);
      float x;
      float y;
      std::memcpy(&x, &a, 4);
      std::memcpy(&y, &b, 4);
      float product = x * y;
      uint32_t bits;
      std::memcpy(&bits, &product, 4);
      if (((bits >> 23) & 0xFF) == 0 || ((bits >> 23) & 0xFF) == 0xFF) {
        bits = random_normal(1, 254);
      }
      bits ^= 0x80000000u;
      if (generator() % 2) {
        bits += (uint32_t)((int)random_range(0, 8) - 4);
      }
      c = bits;
      break;
    }
    case 3: {
      // Results near 2^-126
      int exponent_a = (int)random_range(1, 126);
      int exponent_b = 127 - 126 + 127 - exponent_a + (int)random_range(0, 6) - 3;
      exponent_b = exponent_b < 1 ? 1 : exponent_b > 254 ? 254 : exponent_b;
      a = make_float(random_range(0, 1), exponent_a, generator() % 4 ? random_bits() : 0x7FFFFF);
      b = make_float(random_range(0, 1), exponent_b, generator() % 4 ? random_bits() : 0x7FFFFF);
      switch (generator() % 4) {
        case 0: c = make_float(random_range(0, 1), 0, 0); break;
        case 1: c = make_float(random_range(0, 1), (int)random_range(1, 3), random_bits()); break;
        case 2: c = make_float(random_range(0, 1), 0, random_bits()); break;
        default: c = make_float(random_range(0, 1), (int)random_range(1, 2), 0); break;
      }
      break;
    }
    case 4: {
      // Results near 2^128
      int exponent_a = (int)random_range(128, 254);
      int exponent_b = 127 + 127 - exponent_a + 127 + (int)random_range(0, 3) - 2;
      exponent_b = exponent_b < 1 ? 1 : exponent_b > 254 ? 254 : exponent_b;
      a = make_float(random_range(0, 1), exponent_a, generator() % 4 ? random_bits() : 0x7FFFFF);
      b = make_float(random_range(0, 1), exponent_b, generator() % 4 ? random_bits() : 0x7FFFFF);
      c = generator() % 2 ? make_float(random_range(0, 1), (int)random_range(250, 254), random_bits())
                          : make_float(random_range(0, 1), 0, 0);
      break;
    }
    case 5: {
      // Wide exponent gaps around the alignment limits
      int exponent_a = (int)random_range(40, 214);
      int exponent_b = (int)random_range(40, 214);
      int product = exponent_a + exponent_b - 127;
      int gaps[] = {-52, -51, -50, -49, -48, -26, -25, -24, -23, 0, 23, 24, 25, 26, 48, 49, 50, 51, 73, 74, 75, 97, 98, 99};
      int gap = gaps[generator() % (sizeof(gaps) / sizeof(gaps[0]))] + (int)random_range(0, 2) - 1;
      int exponent_c = product - gap;
      if (exponent_c < 1 || exponent_c > 254 || product < 1 || product > 254) {
        exponent_a = 127;
        exponent_b = 127;
        exponent_c = 127 - gap;
        exponent_c = exponent_c < 1 ? 1 : exponent_c > 254 ? 254 : exponent_c;
      }
      a = make_float(random_range(0, 1), exponent_a, random_bits());
      b = make_float(random_range(0, 1), exponent_b, random_bits());
      c = make_float(random_range(0, 1), exponent_c, generator() % 2 ? random_bits() : short_fraction());
      break;
    }
    case 6: {
      // Short significands for exact products and ties
      int exponent_a = (int)random_range(100, 154);
      int exponent_b = (int)random_range(100, 154);
      int product = exponent_a + exponent_b - 127;
      int exponent_c = product + (int)random_range(0, 60) - 30;
      exponent_c = exponent_c < 1 ? 1 : exponent_c > 254 ? 254 : exponent_c;
      a = make_float(random_range(0, 1), exponent_a, short_fraction());
      b = make_float(random_range(0, 1), exponent_b, short_fraction());
      c = make_float(random_range(0, 1), exponent_c, generator() % 2 ? short_fraction() : random_bits());
      break;
    }
    case 7: {
      // Multiply and add forms
      a = random_normal(1, 254);
      b = generator() % 2 ? 0x3F800000u : random_normal(1, 254);
      c = generator() % 2 ? 0x80000000u : random_normal(1, 254);
      break;
    }
    case 8: {
      // Specials mixed with random values
      a = generator() % 2 ? SPECIALS[generator() % SPECIAL_COUNT] : random_bits();
      b = generator() % 2 ? SPECIALS[generator() % SPECIAL_COUNT] : random_bits();
      c = generator() % 2 ? SPECIALS[generator() % SPECIAL_COUNT] : random_bits();
      break;
    }
    case 9: {
      // Subnormal inputs
      a = generator() % 2 ? make_float(random_range(0, 1), 0, random_bits()) : random_normal(1, 254);
      b = generator() % 2 ? make_float(random_range(0, 1), 0, random_bits()) : random_normal(1, 254);
      c = generator() % 2 ? make_float(random_range(0, 1), 0, random_bits()) : random_normal(1, 254);
      break;
    }
    case 10: {
      // Addend one place away from the product's tie point
      int exponent_a = (int)random_range(90, 164);
      int exponent_b = (int)random_range(90, 164);
      a = make_float(random_range(0, 1), exponent_a, short_fraction());
      b = make_float(random_range(0, 1), exponent_b, short_fraction());
      int product = exponent_a + exponent_b - 127;
      int exponent_c = product - 24 - (int)random_range(0, 2);
      exponent_c = exponent_c < 1 ? 1 : exponent_c > 254 ? 254 : exponent_c;
      c = make_float(random_range(0, 1), exponent_c, generator() % 2 ? 0 : short_fraction());
      break;
    }
    case 11: {
      // Product on a tie point with the addend far below it
      uint32_t u = (random_bits() & 0xFFF) | 1;
      uint32_t v = (random_bits() & 0xFFF) | 1;
      int exponent_a = (int)random_range(60, 190);
      int exponent_b = (int)random_range(60, 190);
      a = make_float(random_range(0, 1), exponent_a, u << 11);
      b = make_float(random_range(0, 1), exponent_b, v << 11);
      int product = exponent_a + exponent_b - 127;
      int exponent_c = product - (int)random_range(25, 120);
      c = exponent_c < 1 ? make_float(random_range(0, 1), 0, 0)
                         : make_float(random_range(0, 1), exponent_c, random_bits());
      break;
    }
    default: {
      // Normal operands over the whole range
      a = random_normal(1, 254);
      b = random_normal(1, 254);
      c = random_normal(1, 254);
      break;
    }
  }
}

// Reciprocal as the integer steps of the specification
int64_t shift_floor(__int128 value, int amount) {
  __int128 divisor = (__int128)1 << amount;
  __int128 quotient = value / divisor;
  if (value % divisor != 0 && value < 0) {
    quotient -= 1;
  }
  return (int64_t)quotient;
}

uint32_t recip_seed(uint32_t index) {
  uint64_t divisor = 257 + 2 * index;
  uint64_t twice = (2ull << 24) / divisor;
  return (uint32_t)((twice + 1) / 2);
}

uint32_t recip_steps(uint32_t x_bits) {
  Operand x = decode(x_bits);
  if (x.nan) {
    return QUIET_NAN;
  }
  if (x.zero) {
    return (x.sign << 31) | 0x7F800000u;
  }
  if (x.infinite) {
    return x.sign << 31;
  }
  if (x.fraction == 0) {
    int exponent = 254 - (int)x.exponent;
    return exponent <= 0 ? x.sign << 31 : (x.sign << 31) | ((uint32_t)exponent << 23);
  }
  int64_t m = (1 << 23) + x.fraction;
  int64_t t = recip_seed(x.fraction >> 16);
  int64_t d0 = shift_floor(((__int128)1 << 39) - (__int128)m * t, 12);
  int64_t y1 = t * 1024 + shift_floor((__int128)t * d0, 17);
  int64_t d1 = shift_floor(((__int128)1 << 49) - (__int128)m * y1, 12);
  int64_t y2 = y1 * 16 + shift_floor((__int128)y1 * d1, 33);
  int exponent = 253 - (int)x.exponent;
  uint64_t significand;
  uint64_t round;
  uint64_t sticky;
  if (y2 >= (1ll << 29)) {
    significand = (y2 >> 6) & 0xFFFFFF;
    round = (y2 >> 5) & 1;
    sticky = (y2 & 0x1F) != 0;
  } else {
    significand = (y2 >> 5) & 0xFFFFFF;
    round = (y2 >> 4) & 1;
    sticky = (y2 & 0xF) != 0;
    exponent -= 1;
  }
  if (round && (sticky || (significand & 1))) {
    significand++;
    if (significand == (1u << 24)) {
      significand >>= 1;
      exponent++;
    }
  }
  if (exponent <= 0) {
    return x.sign << 31;
  }
  return (x.sign << 31) | ((uint32_t)exponent << 23) | (uint32_t)(significand & 0x7FFFFF);
}

// Accuracy of the reciprocal against 1/x
struct RecipAccuracy {
  uint64_t measured;
  uint64_t correctly_rounded;
  int64_t worst_rounded_distance;
  double worst_exact_error;
  uint32_t worst_input;
};

RecipAccuracy accuracy;

}  // namespace

extern "C" {

int unsigned fp_fma_reference(int unsigned a, int unsigned b, int unsigned c) {
  uint32_t expected = fma_exact(a, b, c);
  check_against_libm(a, b, c, expected);
  return expected;
}

void fp_fma_next(int unsigned *a, int unsigned *b, int unsigned *c) {
  uint32_t x;
  uint32_t y;
  uint32_t z;
  next_vector(x, y, z);
  *a = x;
  *b = y;
  *c = z;
}

int unsigned fp_random() { return random_bits(); }

int fp_fma_report() {
  std::printf("fma coverage: vectors %llu nan %llu infinite %llu subnormal-in %llu zero-zero %llu (-0 %llu)\n",
              (unsigned long long)coverage.total, (unsigned long long)coverage.nan,
              (unsigned long long)coverage.infinite_operand, (unsigned long long)coverage.subnormal_input,
              (unsigned long long)coverage.zero_both, (unsigned long long)coverage.negative_zero);
  std::printf("fma coverage: exact cancel %llu deep cancel %llu ties %llu flushed %llu rounded up to 2^-126 %llu\n",
              (unsigned long long)coverage.exact_cancel, (unsigned long long)coverage.deep_cancel,
              (unsigned long long)coverage.tie, (unsigned long long)coverage.flushed,
              (unsigned long long)coverage.rounded_to_min_normal);
  std::printf("fma coverage: overflow %llu (by rounding %llu) carry out %llu addend below %llu product below %llu\n",
              (unsigned long long)coverage.overflow, (unsigned long long)coverage.rounded_to_overflow,
              (unsigned long long)coverage.carry_out, (unsigned long long)coverage.addend_below_product,
              (unsigned long long)coverage.product_below_addend);
  std::printf("fma reference: %llu results cross-checked with fmaf, %llu disagree\n",
              (unsigned long long)coverage.checked_against_libm, (unsigned long long)libm_mismatches);
  return libm_mismatches == 0 ? 0 : 1;
}

int unsigned fp_recip_reference(int unsigned x) { return recip_steps(x); }

void fp_recip_measure(int unsigned x, int unsigned result) {
  Operand in = decode(x);
  if (in.zero || in.exponent == 0xFF || in.fraction == 0 || in.exponent >= 253) {
    return;
  }
  // Correctly rounded significand of 2^47 / M
  uint64_t m = (1u << 23) + in.fraction;
  uint64_t quotient = (1ull << 48) / m;
  uint64_t remainder = (1ull << 48) % m;
  uint64_t nearest = quotient >> 1;
  if ((quotient & 1) && (remainder != 0 || (nearest & 1))) {
    nearest++;
  }
  int64_t significand = (int64_t)((result & 0x7FFFFF) | 0x800000);
  int exponent = (int)((result >> 23) & 0xFF);
  if (exponent != 253 - (int)in.exponent || nearest >= (1u << 24)) {
    accuracy.worst_rounded_distance = 1 << 30;
    accuracy.worst_input = x;
    return;
  }
  int64_t distance = significand - (int64_t)nearest;
  if (distance < 0) {
    distance = -distance;
  }
  double exact = std::ldexp(1.0, 47) / (double)m;
  double error = std::fabs((double)significand - exact);
  accuracy.measured++;
  accuracy.correctly_rounded += distance == 0;
  if (distance > accuracy.worst_rounded_distance) {
    accuracy.worst_rounded_distance = distance;
  }
  if (error > accuracy.worst_exact_error) {
    accuracy.worst_exact_error = error;
    accuracy.worst_input = x;
  }
}

int fp_recip_report() {
  std::printf("recip accuracy: %llu results measured, %llu correctly rounded (%.4f%%)\n",
              (unsigned long long)accuracy.measured, (unsigned long long)accuracy.correctly_rounded,
              accuracy.measured ? 100.0 * (double)accuracy.correctly_rounded / (double)accuracy.measured : 0.0);
  std::printf("recip accuracy: at most %lld ulp from the correctly rounded 1/x, at most %.4f ulp from 1/x (input %08x)\n",
              (long long)accuracy.worst_rounded_distance, accuracy.worst_exact_error, accuracy.worst_input);
  return accuracy.worst_rounded_distance <= 1 && accuracy.worst_exact_error < 1.0 ? 0 : 1;
}

}  // extern "C"
