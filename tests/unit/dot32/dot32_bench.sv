// ============================================================================
// dot32_bench.sv : bench top for the FP32 reduction and conversion
// ============================================================================
module dot32_bench
  import irc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [SLICES-1:0][31:0] p_in,
  input  logic [SLICES-1:0][31:0] v_in,
  input  logic [SLICES-1:0][31:0] split_in,
  output logic                    out_valid,
  output logic [31:0]             result,
  input  logic [63:0]             cvt_in,
  output logic [31:0]             cvt_out
);

  // Operand registers (cycle 4)
  logic                    valid_q;
  logic [SLICES-1:0][31:0] p_q;
  logic [SLICES-1:0][31:0] v_q;
  logic [SLICES-1:0][53:0] split_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    p_q <= p_in;
    v_q <= v_in;
    for (int k = 0; k < SLICES; k++)
      split_q[k] <= {split_in[k][21:0], split_in[k]};
  end

  // Slices
  logic [SLICES-1:0][53:0] pp_sum;
  logic [SLICES-1:0][53:0] pp_carry;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [26:0] a;
    logic [26:0] b;

    assign a = {3'b000, p_q[k][30:23] != '0, p_q[k][22:0]};
    assign b = {3'b000, v_q[k][30:23] != '0, v_q[k][22:0]};

    dot32_slice_model u_slice (
      .clk   (clk),
      .a     (a),
      .b     (b),
      .split (split_q[k]),
      .sum   (pp_sum[k]),
      .carry (pp_carry[k])
    );
  end

  irc_dot32 u_dot32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid_q),
    .p_word    (p_q),
    .v_word    (v_q),
    .pp_sum    (pp_sum),
    .pp_carry  (pp_carry),
    .out_valid (out_valid),
    .result    (result)
  );

  irc_f64_to_f32 u_convert (
    .clk (clk),
    .in  (cvt_in),
    .out (cvt_out)
  );

endmodule
