// ============================================================================
// irc_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================
module irc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the pin drives the reset directly so scan controls it.
  // Written as an OR, not a mux, because a mux maps with a consensus term
  // that lets the raw pin reach the registers in functional mode. The two
  // agree because stage2_q is cleared whenever rst_n is low.
  assign sync_rst_n = stage2_q | (test_mode & rst_n);

endmodule
