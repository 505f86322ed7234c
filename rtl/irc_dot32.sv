// ============================================================================
// irc_dot32.sv : FP32 fused reduction of eight products
// ============================================================================
module irc_dot32
  import irc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [SLICES-1:0][31:0] p_word,
  input  logic [SLICES-1:0][31:0] v_word,
  input  logic [SLICES-1:0][53:0] pp_sum,
  input  logic [SLICES-1:0][53:0] pp_carry,
  output logic                    out_valid,
  output logic [31:0]             result
);

  localparam int TERMS  = 8;
  localparam int WIDTH  = 55;
  localparam int COPIES = 4;

  // Product exponents are biased sums (2..508). A window maximum below
  // RIGHT_LIMIT puts the leading result bit below 2^-149 before normalization.
  localparam logic [8:0] RIGHT_LIMIT = 9'd124;
  localparam logic [8:0] MARKER_TOP  = 9'd177;

  // Leading-zero count as a binary tree of halves
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [63:0] empty;
    logic [5:0]  count [64];
    for (int i = 0; i < 64; i++) begin
      empty[i] = ~value[i];
      count[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        count[i] = empty[2*i+1] ? (6'(1 << level) | count[2*i]) : count[2*i+1];
        empty[i] = empty[2*i+1] & empty[2*i];
      end
    end
    return count[0];
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================
  logic [DOT32_LATENCY+1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[DOT32_LATENCY:0], in_valid};
  end

  assign out_valid = valid_q[DOT32_LATENCY+1];

  // ==========================================================================
  // Cycle 4: operand classes and product exponents
  // ==========================================================================
  logic [TERMS-1:0]      live_d;
  logic [TERMS-1:0]      neg_d;
  logic [TERMS-1:0]      nan_d;
  logic [TERMS-1:0]      inf_d;
  logic [TERMS-1:0][8:0] prod_exp_d;

  for (genvar k = 0; k < TERMS; k++) begin : g_class
    if (k < SLICES) begin : g_used
      logic [7:0] p_exp;
      logic [7:0] v_exp;
      logic       p_zero;
      logic       v_zero;
      logic       p_top;
      logic       v_top;
      logic       p_nan;
      logic       v_nan;

      assign p_exp  = p_word[k][30:23];
      assign v_exp  = v_word[k][30:23];
      assign p_zero = p_word[k][30:0] == '0;
      assign v_zero = v_word[k][30:0] == '0;
      assign p_top  = &p_exp;
      assign v_top  = &v_exp;
      assign p_nan  = p_top && p_word[k][22:0] != '0;
      assign v_nan  = v_top && v_word[k][22:0] != '0;

      assign nan_d[k]  = p_nan | v_nan | (p_top & v_zero) | (p_zero & v_top);
      assign inf_d[k]  = p_top | v_top;
      assign live_d[k] = ~(p_zero | v_zero | p_top | v_top);
      assign neg_d[k]  = p_word[k][31] ^ v_word[k][31];

      // Subnormal operands take biased exponent 1
      assign prod_exp_d[k] = live_d[k] ? 9'(p_exp | 8'(p_exp == '0)) + 9'(v_exp | 8'(v_exp == '0))
                                       : '0;
    end else begin : g_unused
      assign nan_d[k]      = 1'b0;
      assign inf_d[k]      = 1'b0;
      assign live_d[k]     = 1'b0;
      assign neg_d[k]      = 1'b0;
      assign prod_exp_d[k] = '0;
    end
  end

  logic [TERMS-1:0]      live_c5;
  logic [TERMS-1:0]      neg_c5;
  logic [TERMS-1:0][8:0] prod_exp_c5;
  logic                  nan_c5;
  logic                  inf_c5;
  logic                  inf_neg_c5;

  always_ff @(posedge clk) begin
    live_c5     <= live_d;
    neg_c5      <= neg_d & live_d;
    prod_exp_c5 <= prod_exp_d;
    nan_c5      <= (|nan_d) | ((|(inf_d & neg_d)) & (|(inf_d & ~neg_d)));
    inf_c5      <= |inf_d;
    inf_neg_c5  <= |(inf_d & neg_d);
  end

  // ==========================================================================
  // Cycle 5: window exponent
  // ==========================================================================
  // Every pair is compared at once and the largest is picked by a one-hot
  // select, because a tree of compare-and-select levels does not fit the cycle.
  logic [TERMS-1:0][TERMS-1:0] beats;
  logic [TERMS-1:0]            largest;
  logic [8:0]                  max_exp_d;

  for (genvar j = 0; j < TERMS; j++) begin : g_largest
    for (genvar k = 0; k < TERMS; k++) begin : g_beats
      if (k < j) begin : g_earlier
        assign beats[j][k] = prod_exp_c5[j] > prod_exp_c5[k];
      end else if (k > j) begin : g_later
        assign beats[j][k] = prod_exp_c5[j] >= prod_exp_c5[k];
      end else begin : g_self
        assign beats[j][k] = 1'b1;
      end
    end

    assign largest[j] = &beats[j];
  end

  always_comb begin
    max_exp_d = '0;
    for (int j = 0; j < TERMS; j++)
      max_exp_d = max_exp_d | ({9{largest[j]}} & prod_exp_c5[j]);
  end

  logic [TERMS-1:0]      live_c6;
  logic [TERMS-1:0]      neg_c6;
  logic [TERMS-1:0][8:0] prod_exp_c6;
  logic [8:0]            max_exp_c6;
  logic                  nan_c6;
  logic                  inf_c6;
  logic                  inf_neg_c6;

  always_ff @(posedge clk) begin
    live_c6     <= live_c5;
    neg_c6      <= neg_c5;
    prod_exp_c6 <= prod_exp_c5;
    max_exp_c6  <= max_exp_d;
    nan_c6      <= nan_c5;
    inf_c6      <= inf_c5;
    inf_neg_c6  <= inf_neg_c5;
  end

  // ==========================================================================
  // Cycle 6: product carry-propagate and alignment distances
  // ==========================================================================
  logic [TERMS-1:0][47:0] product_d;
  logic [TERMS-1:0][5:0]  shift_d;

  for (genvar k = 0; k < TERMS; k++) begin : g_product
    if (k < SLICES) begin : g_used
      assign product_d[k] = pp_sum[k][47:0] + pp_carry[k][47:0];
    end else begin : g_unused
      assign product_d[k] = '0;
    end
  end

  // Distances past 50 clear the term, so they saturate at 63
  for (genvar k = 0; k < TERMS; k++) begin : g_distance
    logic [8:0] distance;

    assign distance   = max_exp_c6 - prod_exp_c6[k];
    assign shift_d[k] = (!live_c6[k] || distance > 9'd63) ? 6'd63 : distance[5:0];
  end

  logic [TERMS-1:0][47:0] product_c7;
  logic [TERMS-1:0][5:0]  shift_c7;
  logic [TERMS-1:0]       live_c7;
  logic [TERMS-1:0]       neg_c7;
  logic [8:0]             max_exp_c7;
  logic                   nan_c7;
  logic                   inf_c7;
  logic                   inf_neg_c7;

  always_ff @(posedge clk) begin
    product_c7 <= product_d;
    shift_c7   <= shift_d;
    live_c7    <= live_c6;
    neg_c7     <= neg_c6;
    max_exp_c7 <= max_exp_c6;
    nan_c7     <= nan_c6;
    inf_c7     <= inf_c6;
    inf_neg_c7 <= inf_neg_c6;
  end

  // ==========================================================================
  // Cycle 7: alignment, jamming, first carry-save levels
  // ==========================================================================
  logic [TERMS:0][WIDTH-1:0] row_a;

  // A shift of 63 empties the term. The sticky bit must still be gated,
  // because a product with an infinite or NaN operand is not zero.
  for (genvar k = 0; k < TERMS; k++) begin : g_align
    logic [50:0] aligned;
    logic [47:0] lost;
    logic        sticky;
    logic [50:0] term;

    assign aligned = {product_c7[k], 3'b000} >> shift_c7[k];

    for (genvar i = 0; i < 48; i++) begin : g_lost
      assign lost[i] = shift_c7[k] > 6'(i + 3);
    end

    assign sticky   = live_c7[k] && (product_c7[k] & lost) != '0;
    assign term     = {aligned[50:1], aligned[0] | sticky};
    assign row_a[k] = neg_c7[k] ? ~{4'b0000, term} : {4'b0000, term};
  end

  // Two's complement increments of the negated terms
  logic [3:0] neg_count;

  always_comb begin
    neg_count = '0;
    for (int k = 0; k < TERMS; k++)
      neg_count = neg_count + 4'(neg_c7[k]);
  end

  assign row_a[TERMS] = WIDTH'(neg_count);

  // Nine rows to six
  logic [5:0][WIDTH-1:0] row_b;

  for (genvar g = 0; g < 3; g++) begin : g_csa_b
    irc_dot32_csa #(.WIDTH(WIDTH)) u_csa (
      .a     (row_a[3*g]),
      .b     (row_a[3*g+1]),
      .c     (row_a[3*g+2]),
      .sum   (row_b[2*g]),
      .carry (row_b[2*g+1])
    );
  end

  // Six rows to four
  logic [3:0][WIDTH-1:0] row_c;

  for (genvar g = 0; g < 2; g++) begin : g_csa_c
    irc_dot32_csa #(.WIDTH(WIDTH)) u_csa (
      .a     (row_b[3*g]),
      .b     (row_b[3*g+1]),
      .c     (row_b[3*g+2]),
      .sum   (row_c[2*g]),
      .carry (row_c[2*g+1])
    );
  end

  logic [3:0][WIDTH-1:0] row_c8;
  logic [8:0]            max_exp_c8;
  logic                  nan_c8;
  logic                  inf_c8;
  logic                  inf_neg_c8;

  always_ff @(posedge clk) begin
    row_c8     <= row_c;
    max_exp_c8 <= max_exp_c7;
    nan_c8     <= nan_c7;
    inf_c8     <= inf_c7;
    inf_neg_c8 <= inf_neg_c7;
  end

  // ==========================================================================
  // Cycle 8: last carry-save levels, sum and magnitude
  // ==========================================================================
  logic [WIDTH-1:0] row_d_sum;
  logic [WIDTH-1:0] row_d_carry;
  logic [WIDTH-1:0] row_e_sum;
  logic [WIDTH-1:0] row_e_carry;

  irc_dot32_csa #(.WIDTH(WIDTH)) u_csa_d (
    .a     (row_c8[0]),
    .b     (row_c8[1]),
    .c     (row_c8[2]),
    .sum   (row_d_sum),
    .carry (row_d_carry)
  );

  irc_dot32_csa #(.WIDTH(WIDTH)) u_csa_e (
    .a     (row_d_sum),
    .b     (row_d_carry),
    .c     (row_c8[3]),
    .sum   (row_e_sum),
    .carry (row_e_carry)
  );

  // Sum and sum minus one side by side; the magnitude of a negative sum is
  // the complement of the second. The choice waits for cycle 9, because the
  // sign fans out to every bit and does not fit behind the adder.
  logic [WIDTH-1:0] total;
  logic [53:0]      total_less;

  assign total       = row_e_sum + row_e_carry;
  assign total_less  = ~(row_e_sum[53:0] ^ row_e_carry[53:0]) + {row_e_sum[52:0] | row_e_carry[52:0], 1'b0};

  // Normalization controls from the window exponent
  logic        right_case_d;
  logic [5:0]  right_amount_d;
  logic [8:0]  right_distance;
  logic [8:0]  marker_position;
  logic [53:0] marker_d;
  logic [9:0]  exp_base_d;

  assign right_case_d    = max_exp_c8 < RIGHT_LIMIT;
  assign right_distance  = RIGHT_LIMIT - max_exp_c8;
  assign right_amount_d  = (right_distance > 9'd63) ? 6'd63 : right_distance[5:0];
  assign marker_position = MARKER_TOP - max_exp_c8;
  assign exp_base_d      = 10'(max_exp_c8) - 10'd123;

  // The marker bit stops the leading-zero count where the result turns subnormal
  for (genvar i = 0; i < 54; i++) begin : g_marker
    assign marker_d[i] = !right_case_d && max_exp_c8 <= MARKER_TOP && marker_position == 9'(i);
  end

  logic [53:0]       total_c9;
  logic [53:0]       total_less_c9;
  logic [COPIES-1:0] negative_c9;
  logic        right_case_c9;
  logic [5:0]  right_amount_c9;
  logic [53:0] marker_c9;
  logic [9:0]  exp_base_c9;
  logic        nan_c9;
  logic        inf_c9;
  logic        inf_neg_c9;

  always_ff @(posedge clk) begin
    total_c9        <= total[53:0];
    total_less_c9   <= total_less;
    negative_c9     <= {COPIES{total[WIDTH-1]}};
    right_case_c9   <= right_case_d;
    right_amount_c9 <= right_amount_d;
    marker_c9       <= marker_d;
    exp_base_c9     <= exp_base_d;
    nan_c9          <= nan_c8;
    inf_c9          <= inf_c8;
    inf_neg_c9      <= inf_neg_c8;
  end

  // ==========================================================================
  // Cycle 9: leading-zero count and normalization
  // ==========================================================================
  logic [53:0] magnitude_c9;
  logic [5:0]  zeros_positive;
  logic [5:0]  zeros_negative;
  logic [5:0]  zeros;
  logic [53:0] left_shifted;
  logic [53:0] right_shifted;
  logic [53:0] right_lost;

  for (genvar i = 0; i < 54; i++) begin : g_magnitude
    assign magnitude_c9[i] = negative_c9[i % COPIES] ? ~total_less_c9[i] : total_c9[i];
  end

  // Both signs are counted at once, so the count does not wait for the choice
  assign zeros_positive = leading_zeros({total_c9 | marker_c9, 10'h3ff});
  assign zeros_negative = leading_zeros({~total_less_c9 | marker_c9, 10'h3ff});
  assign zeros          = negative_c9[0] ? zeros_negative : zeros_positive;
  assign left_shifted = magnitude_c9 << zeros;

  assign right_shifted = magnitude_c9 >> right_amount_c9;

  for (genvar i = 0; i < 54; i++) begin : g_right_lost
    assign right_lost[i] = magnitude_c9[i] && right_amount_c9 > 6'(i);
  end

  logic [53:0] normal_c10;
  logic        sticky_c10;
  logic [9:0]  exp_c10;
  logic        zero_c10;
  logic        negative_c10;
  logic        nan_c10;
  logic        inf_c10;
  logic        inf_neg_c10;

  always_ff @(posedge clk) begin
    normal_c10   <= right_case_c9 ? right_shifted : left_shifted;
    sticky_c10   <= right_case_c9 && right_lost != '0;
    exp_c10      <= right_case_c9 ? 10'd1 : exp_base_c9 - 10'(zeros);
    zero_c10     <= magnitude_c9 == '0;
    negative_c10 <= negative_c9[1];
    nan_c10      <= nan_c9;
    inf_c10      <= inf_c9;
    inf_neg_c10  <= inf_neg_c9;
  end

  // ==========================================================================
  // Cycle 10: round to nearest even and pack
  // ==========================================================================
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [30:0] rounded;
  logic [31:0] result_d;

  assign significand = normal_c10[53:30];
  assign guard       = normal_c10[29];
  assign sticky      = normal_c10[28:0] != '0 || sticky_c10;
  assign round_up    = guard && (sticky || significand[0]);

  // The hidden bit adds one to the exponent field; a carry out of the
  // significand reaches the exponent, and from 254 it gives infinity.
  assign rounded = {exp_c10[7:0] - 8'd1, 23'd0} + 31'(significand) + 31'(round_up);

  always_comb begin
    if (nan_c10)
      result_d = 32'h7fc0_0000;
    else if (inf_c10)
      result_d = {inf_neg_c10, 8'hff, 23'd0};
    else if (zero_c10)
      result_d = '0;
    else if (exp_c10 >= 10'd255)
      result_d = {negative_c10, 8'hff, 23'd0};
    else
      result_d = {negative_c10, rounded};
  end

  always_ff @(posedge clk) begin
    result <= result_d;
  end

endmodule
