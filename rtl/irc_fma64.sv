// ============================================================================
// irc_fma64.sv : FP64 fused multiply-add, one rounding
// ============================================================================
module irc_fma64
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [63:0]      op_a,
  input  logic [63:0]      op_b,
  input  logic [3:0][53:0] pp_sum,
  input  logic [3:0][53:0] pp_carry,
  input  logic [63:0]      addend,
  output logic             out_valid,
  output logic [63:0]      result,
  output logic [3:0]       flags
);

  // The sum is formed exactly in a 218-bit two's-complement frame. The product
  // (106 bits) sits at bits 161:56 and the addend is aligned against it. The
  // 56 bits below the product keep the sum exact when a subnormal operand
  // leaves the product with many leading zeros. An addend more than two bits
  // above the product is clamped with its lowest bit at CLAMP_LSB and the
  // product is reduced to a sticky bit at frame bit 0.
  localparam int FRAME     = 218;
  localparam int MAGNITUDE = FRAME - 1;
  localparam int CLAMP_LSB = 163;
  localparam int MAX_SHIFT = 216;
  localparam int LOW       = 109;
  localparam int HIGH      = FRAME - LOW;

  // Registers that select across the whole frame are kept in this many copies,
  // so that no single flop drives hundreds of mux inputs.
  localparam int COPIES    = 8;

  // ==========================================================================
  // Cycle 5: operand classes and exponent sum
  // ==========================================================================

  logic [10:0] exp_a;
  logic [10:0] exp_b;
  logic        frac_a_zero;
  logic        frac_b_zero;

  assign exp_a       = op_a[62:52];
  assign exp_b       = op_b[62:52];
  assign frac_a_zero = (op_a[51:0] == '0);
  assign frac_b_zero = (op_b[51:0] == '0);

  logic        c5_valid;
  logic        c5_sign;
  logic [11:0] c5_exp_sum;
  logic        c5_zero;
  logic        c5_inf;
  logic        c5_nan;
  logic        c5_snan;
  logic        c5_zero_times_inf;

  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = (exp_a == '0) && frac_a_zero;
  assign b_zero = (exp_b == '0) && frac_b_zero;
  assign a_inf  = (exp_a == '1) && frac_a_zero;
  assign b_inf  = (exp_b == '1) && frac_b_zero;
  assign a_nan  = (exp_a == '1) && !frac_a_zero;
  assign b_nan  = (exp_b == '1) && !frac_b_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= in_valid;
    end
  end

  // Subnormals take exponent 1
  always_ff @(posedge clk) begin
    c5_sign           <= ~(op_a[63] ^ op_b[63]);
    c5_exp_sum        <= 12'((exp_a == '0) ? 11'd1 : exp_a) + 12'((exp_b == '0) ? 11'd1 : exp_b);
    c5_zero           <= a_zero || b_zero;
    c5_inf            <= a_inf || b_inf;
    c5_nan            <= a_nan || b_nan;
    c5_snan           <= (a_nan && !op_a[51]) || (b_nan && !op_b[51]);
    c5_zero_times_inf <= (a_zero && b_inf) || (a_inf && b_zero);
  end

  // ==========================================================================
  // Cycle 6: alignment bases of the product
  // ==========================================================================

  logic               c6_valid;
  logic               c6_sign;
  logic signed [13:0] c6_shift_base;
  logic        [11:0] c6_top_exp;
  logic               c6_zero;
  logic               c6_inf;
  logic               c6_nan;
  logic               c6_snan;
  logic               c6_zero_times_inf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c6_valid <= 1'b0;
    end else begin
      c6_valid <= c5_valid;
    end
  end

  // Right shift of the addend is exp_sum - exp_c - 968. The biased exponent of
  // frame bit 216 is exp_sum - 967, which is never below 2 once the clamp
  // applies, because the clamp is taken whenever exp_c + 1 is larger.
  always_ff @(posedge clk) begin
    c6_sign           <= c5_sign;
    c6_shift_base     <= 14'(c5_exp_sum) - 14'sd968;
    c6_top_exp        <= c5_exp_sum - 12'd967;
    c6_zero           <= c5_zero;
    c6_inf            <= c5_inf;
    c6_nan            <= c5_nan;
    c6_snan           <= c5_snan;
    c6_zero_times_inf <= c5_zero_times_inf;
  end

  // ==========================================================================
  // Cycle 7: product quarters resolved, addend decoded, shift amount
  // ==========================================================================

  // Quarter sums wrap at 2^54, as the slices only guarantee the sum modulo 2^54
  logic [53:0] quarter [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      quarter[index] = pp_sum[index] + pp_carry[index];
    end
  end

  logic        sign_c;
  logic [10:0] exp_c;
  logic [10:0] exp_c_eff;
  logic        frac_c_zero;
  logic        c_zero;
  logic        c_inf;
  logic        c_nan;
  logic        c_snan;

  assign sign_c      = addend[63];
  assign exp_c       = addend[62:52];
  assign exp_c_eff   = (exp_c == '0) ? 11'd1 : exp_c;
  assign frac_c_zero = (addend[51:0] == '0);
  assign c_zero      = (exp_c == '0) && frac_c_zero;
  assign c_inf       = (exp_c == '1) && frac_c_zero;
  assign c_nan       = (exp_c == '1) && !frac_c_zero;
  assign c_snan      = c_nan && !addend[51];

  // Alignment
  logic signed [13:0] shift_raw;
  logic               clamp;
  logic        [7:0]  shift;
  logic        [11:0] top_exp;

  assign shift_raw = c6_shift_base - 14'(exp_c_eff);
  assign clamp     = (shift_raw < 0) || c6_zero;

  always_comb begin
    if (clamp) begin
      shift = 8'd0;
    end else if (shift_raw > 14'(MAX_SHIFT)) begin
      shift = 8'(MAX_SHIFT);
    end else begin
      shift = shift_raw[7:0];
    end
  end

  assign top_exp = clamp ? 12'(exp_c_eff) + 12'd1 : c6_top_exp;

  // Special operands. NaN inputs win over 0 * inf, so a quiet NaN addend
  // hides the invalid product.
  logic any_nan;
  logic special;
  logic special_nan;
  logic special_invalid;

  assign any_nan         = c6_nan || c_nan;
  assign special         = any_nan || c6_inf || c6_zero_times_inf || c_inf;
  assign special_nan     = any_nan || c6_zero_times_inf || (c6_inf && c_inf && (c6_sign != sign_c));
  assign special_invalid = any_nan ? (c6_snan || c_snan) : special_nan;

  logic        c7_valid;
  logic [53:0] c7_quarter [4];
  logic [52:0] c7_sig_c;
  logic [7:0]  c7_shift;
  logic        c7_clamp;
  logic        c7_product_sticky;
  logic [11:0] c7_top_exp;
  logic        c7_sign;
  logic        c7_subtract;
  logic        c7_zero_sign;
  logic        c7_special;
  logic        c7_special_nan;
  logic        c7_special_sign;
  logic        c7_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c7_valid <= 1'b0;
    end else begin
      c7_valid <= c6_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      c7_quarter[index] <= quarter[index];
    end
    c7_sig_c           <= {exp_c != '0, addend[51:0]};
    c7_shift           <= shift;
    c7_clamp           <= clamp;
    c7_product_sticky  <= !c6_zero;
    c7_top_exp         <= top_exp;
    c7_sign            <= c6_sign;
    c7_subtract        <= c6_sign ^ sign_c;
    c7_zero_sign       <= c6_zero && c_zero && c6_sign && sign_c;
    c7_special         <= special;
    c7_special_nan     <= special_nan;
    c7_special_sign    <= c6_inf ? c6_sign : sign_c;
    c7_special_invalid <= special_invalid;
  end

  // ==========================================================================
  // Cycle 8: product rows compressed, addend aligned
  // ==========================================================================

  // Product rows hi*hi, hi*lo, lo*hi, lo*lo
  logic [105:0] product_row [4];
  logic [105:0] product_mid [3];
  logic [105:0] product_sum;
  logic [105:0] product_carry;

  always_comb begin
    product_row[0] = 106'(c7_quarter[0]) << 54;
    product_row[1] = 106'(c7_quarter[1]) << 27;
    product_row[2] = 106'(c7_quarter[2]) << 27;
    product_row[3] = 106'(c7_quarter[3]);

    product_mid[0] = product_row[0] ^ product_row[1] ^ product_row[2];
    product_mid[1] = ((product_row[0] & product_row[1]) | (product_row[0] & product_row[2]) | (product_row[1] & product_row[2])) << 1;
    product_mid[2] = product_row[3];

    product_sum   = product_mid[0] ^ product_mid[1] ^ product_mid[2];
    product_carry = ((product_mid[0] & product_mid[1]) | (product_mid[0] & product_mid[2]) | (product_mid[1] & product_mid[2])) << 1;
  end

  // Addend alignment with a sticky bit jammed into frame bit 0
  logic [MAX_SHIFT+52:0] addend_wide;
  logic [MAX_SHIFT-1:0]  addend_frame;
  logic                  addend_sticky;
  logic [FRAME-1:0]      addend_term;

  assign addend_wide   = {c7_sig_c, CLAMP_LSB'(0), 53'd0} >> c7_shift;
  assign addend_sticky = |addend_wide[52:0];
  assign addend_frame  = addend_wide[MAX_SHIFT+52:53] | MAX_SHIFT'(addend_sticky);
  assign addend_term   = c7_subtract ? ~{2'b00, addend_frame} : {2'b00, addend_frame};

  logic             c8_valid;
  logic [105:0]     c8_product_sum;
  logic [105:0]     c8_product_carry;
  logic             c8_product_sticky;
  logic [FRAME-1:0] c8_addend_term;
  logic [11:0]      c8_top_exp;
  logic             c8_sign;
  logic             c8_subtract;
  logic             c8_zero_sign;
  logic             c8_special;
  logic             c8_special_nan;
  logic             c8_special_sign;
  logic             c8_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c8_valid <= 1'b0;
    end else begin
      c8_valid <= c7_valid;
    end
  end

  always_ff @(posedge clk) begin
    c8_product_sum     <= c7_clamp ? '0 : product_sum;
    c8_product_carry   <= c7_clamp ? '0 : product_carry;
    c8_product_sticky  <= c7_clamp && c7_product_sticky;
    c8_addend_term     <= addend_term;
    c8_top_exp         <= c7_top_exp;
    c8_sign            <= c7_sign;
    c8_subtract        <= c7_subtract;
    c8_zero_sign       <= c7_zero_sign;
    c8_special         <= c7_special;
    c8_special_nan     <= c7_special_nan;
    c8_special_sign    <= c7_special_sign;
    c8_special_invalid <= c7_special_invalid;
  end

  // ==========================================================================
  // Cycle 9: three to two, low half of the sum
  // ==========================================================================

  logic [FRAME-1:0] row_sum;
  logic [FRAME-1:0] row_carry;
  logic [FRAME-1:0] three_sum;
  logic [FRAME-1:0] three_carry;
  logic [LOW:0]     low_sum;

  // The two's-complement increment of a subtraction enters at carry bit 0,
  // which the shifted carry row leaves free.
  always_comb begin
    row_sum     = (FRAME'(c8_product_sum) << 56) | FRAME'(c8_product_sticky);
    row_carry   = FRAME'(c8_product_carry) << 56;
    three_sum   = row_sum ^ row_carry ^ c8_addend_term;
    three_carry = ((row_sum & row_carry) | (row_sum & c8_addend_term) | (row_carry & c8_addend_term)) << 1;
    three_carry[0] = c8_subtract;
    low_sum     = (LOW+1)'(three_sum[LOW-1:0]) + (LOW+1)'(three_carry[LOW-1:0]);
  end

  logic             c9_valid;
  logic [LOW-1:0]   c9_low_sum;
  logic             c9_low_carry;
  logic [HIGH-1:0]  c9_high_sum;
  logic [HIGH-1:0]  c9_high_carry;
  logic [11:0]      c9_top_exp;
  logic             c9_sign;
  logic             c9_zero_sign;
  logic             c9_special;
  logic             c9_special_nan;
  logic             c9_special_sign;
  logic             c9_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c9_valid <= 1'b0;
    end else begin
      c9_valid <= c8_valid;
    end
  end

  always_ff @(posedge clk) begin
    c9_low_sum         <= low_sum[LOW-1:0];
    c9_low_carry       <= low_sum[LOW];
    c9_high_sum        <= three_sum[FRAME-1:LOW];
    c9_high_carry      <= three_carry[FRAME-1:LOW];
    c9_top_exp         <= c8_top_exp;
    c9_sign            <= c8_sign;
    c9_zero_sign       <= c8_zero_sign;
    c9_special         <= c8_special;
    c9_special_nan     <= c8_special_nan;
    c9_special_sign    <= c8_special_sign;
    c9_special_invalid <= c8_special_invalid;
  end

  // ==========================================================================
  // Cycle 10: high half of the sum
  // ==========================================================================

  logic [HIGH-1:0] high_sum;

  assign high_sum = c9_high_sum + c9_high_carry + HIGH'(c9_low_carry);

  logic             c10_valid;
  logic [MAGNITUDE-1:0] c10_total;
  logic [11:0]      c10_top_exp;
  logic             c10_sign;
  logic             c10_zero_sign;
  logic             c10_special;
  logic             c10_special_nan;
  logic             c10_special_sign;
  logic             c10_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c10_valid <= 1'b0;
    end else begin
      c10_valid <= c9_valid;
    end
  end

  // Low half of the negation, ahead of the sign
  logic [LOW-1:0] low_inverted;
  logic [LOW:0]   low_negated;

  assign low_inverted = ~c9_low_sum;
  assign low_negated  = {1'b0, low_inverted} + (LOW+1)'(1);

  logic [LOW-1:0]    c10_low_negated;
  logic              c10_low_zero;
  logic [COPIES-1:0] c10_negative;

  always_ff @(posedge clk) begin
    c10_low_negated     <= low_negated[LOW-1:0];
    c10_low_zero        <= low_negated[LOW];
    c10_negative        <= {COPIES{high_sum[HIGH-1]}};
    c10_total           <= {high_sum[HIGH-2:0], c9_low_sum};
    c10_top_exp         <= c9_top_exp;
    c10_sign            <= c9_sign;
    c10_zero_sign       <= c9_zero_sign;
    c10_special         <= c9_special;
    c10_special_nan     <= c9_special_nan;
    c10_special_sign    <= c9_special_sign;
    c10_special_invalid <= c9_special_invalid;
  end

  // ==========================================================================
  // Cycle 11: magnitude and sign of the sum
  // ==========================================================================

  logic                 negative;
  logic [MAGNITUDE-1:0] magnitude;

  logic [HIGH-2:0]      high_negated;

  assign negative     = c10_negative[0];
  assign high_negated = ~c10_total[MAGNITUDE-1:LOW] + (HIGH-1)'(c10_low_zero);

  for (genvar i = 0; i < MAGNITUDE; i++) begin : g_magnitude
    if (i < LOW) begin : g_low
      assign magnitude[i] = c10_negative[i % COPIES] ? c10_low_negated[i] : c10_total[i];
    end else begin : g_high
      assign magnitude[i] = c10_negative[i % COPIES] ? high_negated[i-LOW] : c10_total[i];
    end
  end

  logic                 c11_valid;
  logic [MAGNITUDE-1:0] c11_magnitude;
  logic                 c11_zero_sign;
  logic [11:0]          c11_top_exp;
  logic                 c11_sign;
  logic                 c11_special;
  logic                 c11_special_nan;
  logic                 c11_special_sign;
  logic                 c11_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c11_valid <= 1'b0;
    end else begin
      c11_valid <= c10_valid;
    end
  end

  always_ff @(posedge clk) begin
    c11_magnitude       <= magnitude;
    c11_zero_sign       <= c10_zero_sign;
    c11_top_exp         <= c10_top_exp;
    c11_sign            <= c10_sign ^ negative;
    c11_special         <= c10_special;
    c11_special_nan     <= c10_special_nan;
    c11_special_sign    <= c10_special_sign;
    c11_special_invalid <= c10_special_invalid;
  end

  // ==========================================================================
  // Cycle 12: leading zeros and normalization distance
  // ==========================================================================

  // A marker bit at exponent 1 stops the count there, so that subnormal
  // results keep their quantum without a compare behind the count.
  logic [11:0]  exp_limit;
  logic [255:0] limit_marker;
  logic [7:0]   norm_shift;
  logic         magnitude_zero;

  assign exp_limit = c11_top_exp - 12'd1;

  for (genvar i = 0; i < 256; i++) begin : g_limit_marker
    assign limit_marker[i] = (exp_limit == 12'(255 - i));
  end

  irc_fma64_lzc #(
    .COUNT_BITS (8)
  ) u_lzc (
    .value    ({c11_magnitude, 39'd0} | limit_marker),
    .count    (norm_shift),
    .all_zero ()
  );

  assign magnitude_zero = (c11_magnitude == '0);

  logic                        c12_valid;
  logic [MAGNITUDE-1:0]        c12_magnitude;
  logic [COPIES-1:0][7:0]      c12_norm_shift;
  logic [11:0]                 c12_top_exp;
  logic                        c12_exact_zero;
  logic                        c12_sign;
  logic                        c12_special;
  logic                        c12_special_nan;
  logic                        c12_special_sign;
  logic                        c12_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c12_valid <= 1'b0;
    end else begin
      c12_valid <= c11_valid;
    end
  end

  // Exact zero is +0 unless product and addend are both -0
  always_ff @(posedge clk) begin
    c12_magnitude       <= c11_magnitude;
    c12_norm_shift      <= {COPIES{norm_shift}};
    c12_top_exp         <= c11_top_exp;
    c12_exact_zero      <= magnitude_zero;
    c12_sign            <= magnitude_zero ? c11_zero_sign : c11_sign;
    c12_special         <= c11_special;
    c12_special_nan     <= c11_special_nan;
    c12_special_sign    <= c11_special_sign;
    c12_special_invalid <= c11_special_invalid;
  end

  // ==========================================================================
  // Cycle 13: normalize, round decision
  // ==========================================================================

  logic [MAGNITUDE-1:0] normalized;
  logic [52:0]          significand;
  logic                 round_bit;
  logic                 guard_bit;
  logic                 sticky_bit;
  logic                 round_up;
  logic                 tiny;

  logic [MAGNITUDE-1:0] sticky_mask;

  // Largest step first, so that the later steps only need the top bits. Each
  // bit takes its select from its own copy of the shift register.
  always_comb begin
    normalized = c12_magnitude;
    for (int level = 0; level < 8; level++) begin
      for (int i = MAGNITUDE - 1; i >= 0; i--) begin
        if (c12_norm_shift[i % COPIES][7-level]) begin
          normalized[i] = (i >= (128 >> level)) ? normalized[(i >= (128 >> level)) ? i - (128 >> level) : 0] : 1'b0;
        end
      end
    end
  end

  assign significand = normalized[MAGNITUDE-1 -: 53];
  assign round_bit   = normalized[MAGNITUDE-54];
  assign guard_bit   = normalized[MAGNITUDE-55];

  // Sticky from a mask beside the shifter: magnitude bit j lands below the
  // guard bit when j + shift <= MAGNITUDE - 56.
  assign sticky_mask = {MAGNITUDE{1'b1}} >> (9'd55 + 9'(c12_norm_shift[COPIES-1]));
  assign sticky_bit  = |(c12_magnitude & sticky_mask);
  assign round_up    = round_bit && (guard_bit || sticky_bit || significand[0]);

  // Tininess after rounding with an unbounded exponent: a value below 2^-1022
  // is not tiny when it would round up to 2^-1022 at 53 bits of precision.
  assign tiny = !significand[52] && !((significand[51:0] == '1) && round_bit && guard_bit);

  logic        c13_valid;
  logic [52:0] c13_significand;
  logic        c13_round_up;
  logic        c13_inexact;
  logic        c13_tiny;
  logic [11:0] c13_exp;
  logic        c13_exact_zero;
  logic        c13_sign;
  logic        c13_special;
  logic        c13_special_nan;
  logic        c13_special_sign;
  logic        c13_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c13_valid <= 1'b0;
    end else begin
      c13_valid <= c12_valid;
    end
  end

  always_ff @(posedge clk) begin
    c13_significand     <= significand;
    c13_round_up        <= round_up;
    c13_inexact         <= round_bit || guard_bit || sticky_bit;
    c13_tiny            <= tiny;
    c13_exp             <= c12_top_exp - 12'(c12_norm_shift[COPIES-2]);
    c13_exact_zero      <= c12_exact_zero;
    c13_sign            <= c12_sign;
    c13_special         <= c12_special;
    c13_special_nan     <= c12_special_nan;
    c13_special_sign    <= c12_special_sign;
    c13_special_invalid <= c12_special_invalid;
  end

  // ==========================================================================
  // Cycle 14: round, pack, select
  // ==========================================================================

  // A round-up that carries out of the fraction increments the exponent
  // field, which also turns the largest subnormal into the smallest normal.
  logic [10:0] exp_field;
  logic [62:0] rounded;
  logic        overflow;

  assign exp_field = c13_significand[52] ? c13_exp[10:0] : 11'd0;
  assign rounded   = {exp_field, c13_significand[51:0]} + 63'(c13_round_up);
  assign overflow  = c13_exp[11] || (c13_exp[10:0] == '1) || (rounded[62:52] == '1);

  logic [63:0] next_result;
  logic [3:0]  next_flags;

  always_comb begin
    if (c13_special) begin
      next_result = c13_special_nan ? 64'h7FF8_0000_0000_0000 : {c13_special_sign, 11'h7FF, 52'd0};
      next_flags  = {c13_special_invalid, 3'b000};
    end else if (c13_exact_zero) begin
      next_result = {c13_sign, 63'd0};
      next_flags  = 4'b0000;
    end else if (overflow) begin
      next_result = {c13_sign, 11'h7FF, 52'd0};
      next_flags  = 4'b0101;
    end else begin
      next_result = {c13_sign, rounded};
      next_flags  = {2'b00, c13_tiny && c13_inexact, c13_inexact};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c13_valid;
    end
  end

  always_ff @(posedge clk) begin
    result <= next_result;
    flags  <= next_flags;
  end

endmodule
