// ============================================================================
// irc_fp64_add.sv : FP64 adder, round to nearest even
// ============================================================================
module irc_fp64_add
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        out_valid,
  output logic [63:0] sum,
  output logic [3:0]  flags
);

  // The operand with the larger exponent sits at frame bits 55:3 with one
  // carry bit above it. The other one is shifted right against it and the bits
  // that leave the frame are jammed into bit 0, which keeps rounding exact.
  localparam int FRAME = 57;

  // ==========================================================================
  // Cycle 1: classes, exponent order
  // ==========================================================================

  // The operands are registered as they come and swapped in cycle 2, because
  // the compare and the fan-out of its select do not fit one cycle together.
  // The swap bit is kept in several copies to split that fan-out.
  localparam int COPIES = 4;

  // Subnormals take exponent 1
  logic [10:0] exp_a;
  logic [10:0] exp_b;
  logic [11:0] exp_a_minus_b;
  logic [11:0] exp_b_minus_a;
  logic        swap;

  assign exp_a         = (a[62:52] == '0) ? 11'd1 : a[62:52];
  assign exp_b         = (b[62:52] == '0) ? 11'd1 : b[62:52];
  assign exp_a_minus_b = 12'(exp_a) - 12'(exp_b);
  assign exp_b_minus_a = 12'(exp_b) - 12'(exp_a);
  assign swap          = exp_a_minus_b[11];

  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic any_nan;
  logic special_nan;

  assign a_zero      = (a[62:0] == '0);
  assign b_zero      = (b[62:0] == '0);
  assign a_inf       = (a[62:52] == '1) && (a[51:0] == '0);
  assign b_inf       = (b[62:52] == '1) && (b[51:0] == '0);
  assign a_nan       = (a[62:52] == '1) && (a[51:0] != '0);
  assign b_nan       = (b[62:52] == '1) && (b[51:0] != '0);
  assign any_nan     = a_nan || b_nan;
  assign special_nan = any_nan || (a_inf && b_inf && (a[63] != b[63]));

  logic              c1_valid;
  logic [COPIES-1:0] c1_swap;
  logic [52:0]       c1_sig_a;
  logic [52:0]       c1_sig_b;
  logic [10:0]       c1_exp_a;
  logic [10:0]       c1_exp_b;
  logic              c1_sign_a;
  logic              c1_sign_b;
  logic [5:0]        c1_distance_a_minus_b;
  logic [5:0]        c1_distance_b_minus_a;
  logic              c1_subtract;
  logic              c1_zero_sign;
  logic              c1_special;
  logic              c1_special_nan;
  logic              c1_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= in_valid;
    end
  end

  // Both distances are clamped here, off the compare path
  always_ff @(posedge clk) begin
    c1_swap               <= {COPIES{swap}};
    c1_sig_a              <= {a[62:52] != '0, a[51:0]};
    c1_sig_b              <= {b[62:52] != '0, b[51:0]};
    c1_exp_a              <= exp_a;
    c1_exp_b              <= exp_b;
    c1_sign_a             <= a[63];
    c1_sign_b             <= b[63];
    c1_distance_a_minus_b <= (exp_a_minus_b[11:6] != '0) ? 6'd63 : exp_a_minus_b[5:0];
    c1_distance_b_minus_a <= (exp_b_minus_a[11:6] != '0) ? 6'd63 : exp_b_minus_a[5:0];
    c1_subtract           <= a[63] ^ b[63];
    c1_zero_sign          <= a_zero && b_zero && a[63] && b[63];
    c1_special            <= any_nan || a_inf || b_inf;
    c1_special_nan        <= special_nan;
    c1_special_invalid    <= any_nan ? ((a_nan && !a[51]) || (b_nan && !b[51])) : special_nan;
  end

  // ==========================================================================
  // Cycle 2: operand swap, alignment
  // ==========================================================================

  logic [52:0] sig_large;
  logic [52:0] sig_small;
  logic [5:0]  distance;
  logic [10:0] exp_large;
  logic        sign_large;

  for (genvar i = 0; i < 53; i++) begin : g_swap
    assign sig_large[i] = c1_swap[i % COPIES] ? c1_sig_b[i] : c1_sig_a[i];
    assign sig_small[i] = c1_swap[i % COPIES] ? c1_sig_a[i] : c1_sig_b[i];
  end

  // An infinity always has the larger exponent and gives the sign
  assign distance   = c1_swap[0] ? c1_distance_b_minus_a : c1_distance_a_minus_b;
  assign exp_large  = c1_swap[1] ? c1_exp_b : c1_exp_a;
  assign sign_large = c1_swap[2] ? c1_sign_b : c1_sign_a;

  logic [FRAME-2:0] small_extended;
  logic [FRAME-2:0] small_shifted;
  logic             small_sticky;
  logic [FRAME-1:0] limit_marker;

  // The sticky bit comes from a mask beside the shifter, not behind it
  assign small_extended = {sig_small, 3'b000};
  assign small_shifted  = small_extended >> distance;
  assign small_sticky   = |(small_extended & ~({(FRAME-1){1'b1}} << distance));

  // A marker bit stops the leading-zero count at exponent 1, where subnormal
  // results keep their quantum
  assign limit_marker   = {1'b1, (FRAME-1)'(0)} >> exp_large;

  logic             c2_valid;
  logic [52:0]      c2_sig_large;
  logic [FRAME-2:0] c2_small_frame;
  logic [FRAME-1:0] c2_limit_marker;
  logic [10:0]      c2_exp_large;
  logic             c2_sign;
  logic             c2_subtract;
  logic             c2_zero_sign;
  logic             c2_special;
  logic             c2_special_nan;
  logic             c2_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_sig_large       <= sig_large;
    c2_small_frame     <= small_shifted | (FRAME-1)'(small_sticky);
    c2_limit_marker    <= limit_marker;
    c2_exp_large       <= exp_large;
    c2_sign            <= sign_large;
    c2_subtract        <= c1_subtract;
    c2_zero_sign       <= c1_zero_sign;
    c2_special         <= c1_special;
    c2_special_nan     <= c1_special_nan;
    c2_special_invalid <= c1_special_invalid;
  end

  // ==========================================================================
  // Cycle 3: add
  // ==========================================================================

  // With equal exponents the difference can go negative. Both differences
  // are formed and the positive one is kept, which needs no sticky bit
  // because equal exponents shift nothing out.
  logic [FRAME-1:0] large_term;
  logic [FRAME-1:0] small_term;
  logic [FRAME-1:0] forward;
  logic [FRAME-1:0] backward;
  logic             negative;

  assign large_term = {1'b0, c2_sig_large, 3'b000};
  assign small_term = {1'b0, c2_small_frame};
  assign forward    = large_term + (c2_subtract ? ~small_term : small_term) + FRAME'(c2_subtract);
  assign backward   = small_term + ~large_term + FRAME'(1);
  assign negative   = c2_subtract && forward[FRAME-1];

  logic             c3_valid;
  logic [FRAME-1:0] c3_total;
  logic [FRAME-1:0] c3_limit_marker;
  logic [11:0]      c3_top_exp;
  logic             c3_sign;
  logic             c3_zero_sign;
  logic             c3_special;
  logic             c3_special_nan;
  logic             c3_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  // Exponent of frame bit 56 is one above the larger operand's
  always_ff @(posedge clk) begin
    c3_total           <= negative ? backward : forward;
    c3_limit_marker    <= c2_limit_marker;
    c3_top_exp         <= 12'(c2_exp_large) + 12'd1;
    c3_sign            <= c2_sign ^ negative;
    c3_zero_sign       <= c2_zero_sign;
    c3_special         <= c2_special;
    c3_special_nan     <= c2_special_nan;
    c3_special_invalid <= c2_special_invalid;
  end

  // ==========================================================================
  // Cycle 4: leading zeros, normalize
  // ==========================================================================

  logic [5:0]       norm_shift;
  logic             exact_zero;
  logic [FRAME-1:0] normalized;

  irc_fma64_lzc #(
    .COUNT_BITS (6)
  ) u_lzc (
    .value    ({c3_total | c3_limit_marker, 7'd0}),
    .count    (norm_shift),
    .all_zero ()
  );

  assign exact_zero = (c3_total == '0);
  assign normalized = c3_total << norm_shift;

  logic        c4_valid;
  logic [52:0] c4_significand;
  logic        c4_round_bit;
  logic        c4_guard_bit;
  logic        c4_sticky_bit;
  logic [10:0] c4_exp;
  logic        c4_exact_zero;
  logic        c4_sign;
  logic        c4_special;
  logic        c4_special_nan;
  logic        c4_special_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  // Exact zero is +0 unless both operands are -0
  always_ff @(posedge clk) begin
    c4_significand     <= normalized[FRAME-1 -: 53];
    c4_round_bit       <= normalized[3];
    c4_guard_bit       <= normalized[2];
    c4_sticky_bit      <= |normalized[1:0];
    c4_exp             <= 11'(c3_top_exp - 12'(norm_shift));
    c4_exact_zero      <= exact_zero;
    c4_sign            <= exact_zero ? c3_zero_sign : c3_sign;
    c4_special         <= c3_special;
    c4_special_nan     <= c3_special_nan;
    c4_special_invalid <= c3_special_invalid;
  end

  // ==========================================================================
  // Cycle 5: round, pack, select
  // ==========================================================================

  logic        round_up;
  logic        inexact;
  logic        tiny;
  logic [10:0] exp_field;
  logic [62:0] rounded;
  logic        overflow;

  assign round_up  = c4_round_bit && (c4_guard_bit || c4_sticky_bit || c4_significand[0]);
  assign inexact   = c4_round_bit || c4_guard_bit || c4_sticky_bit;

  // Tininess after rounding with an unbounded exponent
  assign tiny      = !c4_significand[52] && !((c4_significand[51:0] == '1) && c4_round_bit && c4_guard_bit);

  assign exp_field = c4_significand[52] ? c4_exp : 11'd0;
  assign rounded   = {exp_field, c4_significand[51:0]} + 63'(round_up);
  assign overflow  = (c4_exp == '1) || (rounded[62:52] == '1);

  logic [63:0] next_sum;
  logic [3:0]  next_flags;

  always_comb begin
    if (c4_special) begin
      next_sum   = c4_special_nan ? 64'h7FF8_0000_0000_0000 : {c4_sign, 11'h7FF, 52'd0};
      next_flags = {c4_special_invalid, 3'b000};
    end else if (c4_exact_zero) begin
      next_sum   = {c4_sign, 63'd0};
      next_flags = 4'b0000;
    end else if (overflow) begin
      next_sum   = {c4_sign, 11'h7FF, 52'd0};
      next_flags = 4'b0101;
    end else begin
      next_sum   = {c4_sign, rounded};
      next_flags = {2'b00, tiny && inexact, inexact};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum   <= next_sum;
    flags <= next_flags;
  end

endmodule
