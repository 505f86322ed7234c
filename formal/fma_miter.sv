// ============================================================================
// fma_miter.sv : FMA against its LZC mutant, same inputs
// ============================================================================
module fma_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [63:0]      op_a,
  input  logic [63:0]      op_b,
  input  logic [3:0][53:0] pp_sum,
  input  logic [3:0][53:0] pp_carry,
  input  logic [63:0]      addend
);

  logic        out_valid [2];
  logic [63:0] result    [2];
  logic [3:0]  flags     [2];

  irc_fma64 u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .op_a      (op_a),
    .op_b      (op_b),
    .pp_sum    (pp_sum),
    .pp_carry  (pp_carry),
    .addend    (addend),
    .out_valid (out_valid[0]),
    .result    (result[0]),
    .flags     (flags[0])
  );

  irc_fma64_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .op_a      (op_a),
    .op_b      (op_b),
    .pp_sum    (pp_sum),
    .pp_carry  (pp_carry),
    .addend    (addend),
    .out_valid (out_valid[1]),
    .result    (result[1]),
    .flags     (flags[1])
  );

  // ==========================================================================
  // Issue history and settling
  // ==========================================================================
  // issued_q[k] holds in_valid of k + 1 cycles ago. Ten register stages lie
  // between the inputs and the outputs, so a stage k cycles deep holds values
  // set by the inputs alone once age_q has reached k.
  logic [6:0]  issued_q;
  logic [52:0] sig_a_q [2];
  logic [52:0] sig_b_q [2];
  logic [3:0]  age_q = '0;

  always_ff @(posedge clk) begin
    issued_q   <= {issued_q[5:0], in_valid};
    sig_a_q[0] <= {op_a[62:52] != '0, op_a[51:0]};
    sig_b_q[0] <= {op_b[62:52] != '0, op_b[51:0]};
    sig_a_q[1] <= sig_a_q[0];
    sig_b_q[1] <= sig_b_q[0];
    if (age_q != 4'd10) begin
      age_q <= age_q + 4'd1;
    end
  end

  // ==========================================================================
  // Product bounds
  // ==========================================================================
  // The slices return the quarters of an issue two cycles after its operands.
  // Only two facts of the product sig_a * sig_b are assumed: it is below
  // 2^106, and it is at least 2^52 when one operand is normal and the other
  // is not zero.
  logic [53:0]  quarter [4];
  logic [109:0] product;
  logic         one_normal;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      quarter[index] = pp_sum[index] + pp_carry[index];
    end
    product    = (110'(quarter[0]) << 54) + (110'(quarter[1]) << 27) + (110'(quarter[2]) << 27)
               + 110'(quarter[3]);
    one_normal = (sig_a_q[1][52] && sig_b_q[1] != '0) || (sig_b_q[1][52] && sig_a_q[1] != '0);
  end

`ifndef NO_PRODUCT_BOUNDS
  always_comb begin
    if (age_q >= 4'd2 && issued_q[1]) begin
      assume (product < (110'(1) << 106));
      if (one_normal) begin
        assume (product >= (110'(1) << 52));
      end
    end
  end
`endif

  // ==========================================================================
  // Magnitude lemma
  // ==========================================================================
  // Cycle 11: a nonzero magnitude has a bit at or above frame bit 55, unless
  // it is the product's sticky bit alone, whose exponent marker leads.
  function automatic logic magnitude_clear(logic [216:0] magnitude, logic [11:0] top_exp);
    return magnitude == '0 || magnitude[216:55] != '0 || (magnitude == 217'd1 && top_exp == 12'd2);
  endfunction

`ifdef MAGNITUDE_LEMMA
  always_comb begin
    if (age_q >= 4'd7 && issued_q[6]) begin
      assert (magnitude_clear(u_design.c11_magnitude, u_design.c11_top_exp));
      assert (magnitude_clear(u_mutant.c11_magnitude, u_mutant.c11_top_exp));
    end
  end
`endif

  // ==========================================================================
  // Outputs
  // ==========================================================================
`ifndef MAGNITUDE_LEMMA
  always_comb begin
    if (age_q == 4'd10) begin
      assert (out_valid[0] == out_valid[1]);
      if (out_valid[0]) begin
        assert (result[0] == result[1]);
        assert (flags[0] == flags[1]);
      end
    end
  end
`endif

endmodule
