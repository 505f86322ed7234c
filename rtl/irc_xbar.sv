// ============================================================================
// irc_xbar.sv : precision-mode operand crossbar
// ============================================================================
module irc_xbar
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [SLICES-1:0]     bank_valid,
  input  logic [64*SLICES-1:0]  bank_data,
  input  logic                  fp64,
  input  logic                  half,
  input  logic [1:0]            column,
  input  logic                  vector_entry,
  input  logic [511:0]          vectors,

  output logic                  operand_valid,
  output logic                  operand_fp64,
  output logic [27*SLICES-1:0]  slice_a,
  output logic [27*SLICES-1:0]  slice_b,
  output logic [32*SLICES-1:0]  word_p,
  output logic [32*SLICES-1:0]  word_v
);

  // --------------------------------------------------------------------------
  // Input register, cycle 3
  // --------------------------------------------------------------------------
  logic                 input_valid;
  logic [64*SLICES-1:0] data_q;
  logic                 fp64_q;
  logic                 half_q;
  logic [1:0]           column_q;
  logic                 vector_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= |bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|bank_valid) begin
      data_q   <= bank_data;
      fp64_q   <= fp64;
      half_q   <= half;
      column_q <= column;
      vector_q <= vector_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------
  logic [255:0] vector;
  logic [31:0]  fp32_p    [SLICES];
  logic [31:0]  fp32_v    [SLICES];
  logic [63:0]  lane_a    [FMA_LANES];
  logic [63:0]  lane_x;
  logic [52:0]  lane_a_sig [FMA_LANES];
  logic [52:0]  lane_x_sig;

  assign vector = vector_q ? vectors[511:256] : vectors[255:0];

  for (genvar s = 0; s < SLICES; s++) begin : g_fp32
    assign fp32_p[s] = half_q ? data_q[64*s+32 +: 32] : data_q[64*s +: 32];
    assign fp32_v[s] = vector[32*s +: 32];
  end

  // Lane k of column c reads bank 2c + k.
  for (genvar k = 0; k < FMA_LANES; k++) begin : g_lane
    assign lane_a[k]     = data_q[64*(2*column_q + k) +: 64];
    assign lane_a_sig[k] = {|lane_a[k][62:52], lane_a[k][51:0]};
  end

  assign lane_x     = vector[64*column_q +: 64];
  assign lane_x_sig = {|lane_x[62:52], lane_x[51:0]};

  logic [27*SLICES-1:0] next_a;
  logic [27*SLICES-1:0] next_b;
  logic [32*SLICES-1:0] next_p;
  logic [32*SLICES-1:0] next_v;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      next_a[27*s +: 27] = {3'b000, |fp32_p[s][30:23], fp32_p[s][22:0]};
      next_b[27*s +: 27] = {3'b000, |fp32_v[s][30:23], fp32_v[s][22:0]};
      next_p[32*s +: 32] = fp32_p[s];
      next_v[32*s +: 32] = fp32_v[s];
    end

    // FP64 slices per lane: hi*hi, hi*lo, lo*hi, lo*lo
    if (fp64_q) begin
      for (int k = 0; k < FMA_LANES; k++) begin
        next_a[27*(4*k)   +: 27] = {1'b0, lane_a_sig[k][52:27]};
        next_b[27*(4*k)   +: 27] = {1'b0, lane_x_sig[52:27]};
        next_a[27*(4*k+1) +: 27] = {1'b0, lane_a_sig[k][52:27]};
        next_b[27*(4*k+1) +: 27] = lane_x_sig[26:0];
        next_a[27*(4*k+2) +: 27] = lane_a_sig[k][26:0];
        next_b[27*(4*k+2) +: 27] = {1'b0, lane_x_sig[52:27]};
        next_a[27*(4*k+3) +: 27] = lane_a_sig[k][26:0];
        next_b[27*(4*k+3) +: 27] = lane_x_sig[26:0];
        next_p[64*k +: 64]       = lane_a[k];
        next_v[64*k +: 64]       = lane_x;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice operand register, cycle 4
  // --------------------------------------------------------------------------
  logic operand_clk;

  irc_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= input_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_fp64 <= fp64_q;
    slice_a      <= next_a;
    slice_b      <= next_b;
    word_p       <= next_p;
    word_v       <= next_v;
  end

endmodule
