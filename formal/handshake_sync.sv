// ============================================================================
// handshake_sync.sv : synchronizers with a free settling edge
// ============================================================================

// The settle nets are left undriven on purpose. The proof script turns them
// into inputs that are free at every step (setundef -anyseq), because the
// reader has neither the anyseq attribute nor the $anyseq function.

// ============================================================================
// Two-flop synchronizer
// ============================================================================
// A first stage that samples a changing input can go metastable and settle
// to the old value. A bit that kept its old value takes the input at the
// next edge, so a change reaches data_out two or three edges after it. One
// late edge is the limit because the interface allows a crossing one cycle
// more than a clean two-flop synchronizer takes. Bits settle apart, as they
// would in silicon.
module irc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] settle;
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] late_q;
  logic [WIDTH-1:0] hold;

  // Bits that keep their old value at this edge
  assign hold = (data_in ^ stage1_q) & ~late_q & ~settle;

  always_ff @(posedge clk) begin
    stage1_q <= (stage1_q & hold) | (data_in & ~hold);
    stage2_q <= stage1_q;
    late_q   <= hold;
  end

  assign data_out = stage2_q;

endmodule

// ============================================================================
// Reset synchronizer
// ============================================================================
// The clear is asynchronous, as in the RTL, and a pulse of any length clears
// both stages. That stands for a pulse that meets the minimum width of the
// clear pins, which the reset rules require. A release within the recovery
// time of the first stage can leave it low for one more edge, so the domain
// leaves reset two or three edges after the pin rises.
module irc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic settle;
  logic stage1_q;
  logic stage2_q;
  logic late_q;
  logic hold;

  assign hold = !stage1_q && !late_q && !settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      late_q   <= 1'b0;
    end else begin
      stage1_q <= !hold;
      stage2_q <= stage1_q;
      late_q   <= hold;
    end
  end

  assign sync_rst_n = stage2_q | (test_mode & rst_n);

endmodule
