// ============================================================================
// irc_tile_out.sv : tile result register, max-norm and flags
// ============================================================================
module irc_tile_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  input  logic         result_valid,
  input  logic         result_fp64,
  input  logic         result_last,
  input  logic [31:0]  fp32_result,
  input  logic [63:0]  fp64_result0,
  input  logic [63:0]  fp64_result1,

  input  logic         flags_valid,
  input  logic [3:0]   flags0,
  input  logic [3:0]   flags1,

  output logic         rs_valid,
  output logic [127:0] rs_data,
  output logic         rs_last,
  output logic         rs_done,
  output logic [62:0]  rs_norm,
  output logic [3:0]   rs_flags
);

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_last  <= 1'b0;
    end else begin
      rs_valid <= result_valid;
      rs_last  <= result_valid && result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      rs_data <= result_fp64 ? {fp64_result1, fp64_result0} : {96'd0, fp32_result};
    end
  end

  // --------------------------------------------------------------------------
  // Lane maximum of |r|
  // --------------------------------------------------------------------------
  // Magnitudes compare as 63-bit integers, so NaN ranks above infinity.
  logic        pair_valid;
  logic        pair_last;
  logic [62:0] pair_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= result_valid && result_fp64;
      pair_last  <= result_valid && result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_fp64) begin
      pair_max <= (fp64_result1[62:0] > fp64_result0[62:0]) ? fp64_result1[62:0]
                                                             : fp64_result0[62:0];
    end
  end

  // --------------------------------------------------------------------------
  // Tile maximum and done
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rs_norm <= '0;
    end else if (pair_valid && pair_max > rs_norm) begin
      rs_norm <= pair_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_done <= 1'b0;
    end else begin
      rs_done <= pair_last;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rs_flags <= '0;
    end else if (flags_valid) begin
      rs_flags <= rs_flags | flags0 | flags1;
    end
  end

endmodule
