// ============================================================================
// fma64_unit.sv : FMA lane and adder wired for unit test
// ============================================================================
module fma64_unit
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fma_valid,
  input  logic [63:0] fma_a,
  input  logic [63:0] fma_x,
  input  logic [63:0] fma_r,
  output logic        fma_out_valid,
  output logic [63:0] fma_result,
  output logic [3:0]  fma_flags,

  input  logic        add_valid,
  input  logic [63:0] add_a,
  input  logic [63:0] add_b,
  output logic        add_out_valid,
  output logic [63:0] add_sum,
  output logic [3:0]  add_flags,

  output logic [7:0]  fma_latency,
  output logic [7:0]  add_latency
);

  assign fma_latency = 8'(FMA64_LATENCY);
  assign add_latency = 8'(ADD64_LATENCY);

  // ==========================================================================
  // Slice operand register (cycle 4)
  // ==========================================================================

  logic        valid_q;
  logic [63:0] a_q;
  logic [63:0] x_q;
  logic [63:0] r_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fma_valid;
    end
  end

  // The addend reaches the lane at cycle 6, two registers behind the operands
  always_ff @(posedge clk) begin
    a_q    <= fma_a;
    x_q    <= fma_x;
    r_q[0] <= fma_r;
    r_q[1] <= r_q[0];
    r_q[2] <= r_q[1];
  end

  // Significand halves, hidden bit included
  logic [52:0] sig_a;
  logic [52:0] sig_x;

  assign sig_a = {a_q[62:52] != '0, a_q[51:0]};
  assign sig_x = {x_q[62:52] != '0, x_q[51:0]};

  // ==========================================================================
  // Four slices and the FMA
  // ==========================================================================

  logic [26:0]      slice_a [4];
  logic [26:0]      slice_b [4];
  logic [3:0][53:0] pp_sum;
  logic [3:0][53:0] pp_carry;

  assign slice_a[0] = 27'(sig_a[52:27]);
  assign slice_b[0] = 27'(sig_x[52:27]);
  assign slice_a[1] = 27'(sig_a[52:27]);
  assign slice_b[1] = sig_x[26:0];
  assign slice_a[2] = sig_a[26:0];
  assign slice_b[2] = 27'(sig_x[52:27]);
  assign slice_a[3] = sig_a[26:0];
  assign slice_b[3] = sig_x[26:0];

  for (genvar index = 0; index < 4; index++) begin : g_slice
    irc_slice u_slice (
      .clk   (clk),
      .a     (slice_a[index]),
      .b     (slice_b[index]),
      .sum   (pp_sum[index]),
      .carry (pp_carry[index])
    );
  end

  irc_fma64 u_fma64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid_q),
    .op_a      (a_q),
    .op_b      (x_q),
    .pp_sum    (pp_sum),
    .pp_carry  (pp_carry),
    .addend    (r_q[2]),
    .out_valid (fma_out_valid),
    .result    (fma_result),
    .flags     (fma_flags)
  );

  irc_fp64_add u_fp64_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (add_valid),
    .a         (add_a),
    .b         (add_b),
    .out_valid (add_out_valid),
    .sum       (add_sum),
    .flags     (add_flags)
  );

endmodule
