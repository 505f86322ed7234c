// ============================================================================
// irc_norm.sv : residual max-norm and convergence test
// ============================================================================
module irc_norm
  import irc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   op_start,
  input  logic [TILES-1:0]       tile_done,
  input  logic [TILES-1:0][62:0] tile_norm,
  input  logic [62:0]            thresh,
  output logic [62:0]            max_norm,
  output logic                   converged,
  output logic                   result_valid
);

  // Magnitudes compare as unsigned integers, so NaN ranks above infinity
  logic [62:0]      norm_q [TILES];
  logic [TILES-1:0] seen_q;
  logic [62:0]      pair_q [2];
  logic [2:0]       settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      seen_q <= '0;
      for (int t = 0; t < TILES; t++) begin
        norm_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_done[t]) begin
          seen_q[t] <= 1'b1;
          norm_q[t] <= tile_norm[t];
        end
      end
    end
  end

  // Two compare levels, one register each
  always_ff @(posedge clk) begin
    pair_q[0] <= (norm_q[1] > norm_q[0]) ? norm_q[1] : norm_q[0];
    pair_q[1] <= (norm_q[3] > norm_q[2]) ? norm_q[3] : norm_q[2];
    max_norm  <= (pair_q[1] > pair_q[0]) ? pair_q[1] : pair_q[0];
    converged <= (max_norm[62:52] != 11'h7ff) && (max_norm <= thresh);
  end

  // The result is valid once every tile has reported and the pipe has settled
  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[1:0], &seen_q};
    end
  end

  assign result_valid = settle_q[2];

endmodule
