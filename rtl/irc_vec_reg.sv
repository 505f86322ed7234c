// ============================================================================
// irc_vec_reg.sv : double-buffered broadcast vector register
// ============================================================================
module irc_vec_reg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         clear,
  input  logic         bc_valid,
  input  logic         bc_slot,
  input  logic [127:0] bc_data,

  input  logic         release_valid,
  input  logic         release_entry,

  output logic [1:0]   ready,
  output logic [511:0] vectors
);

  // --------------------------------------------------------------------------
  // Fill pointer and ready flags
  // --------------------------------------------------------------------------
  logic fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_entry <= 1'b0;
    end else if (bc_valid && bc_slot) begin
      fill_entry <= ~fill_entry;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        ready[e] <= 1'b0;
      end else if (bc_valid && bc_slot && fill_entry == e) begin
        ready[e] <= 1'b1;
      end else if (release_valid && release_entry == e) begin
        ready[e] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector storage
  // --------------------------------------------------------------------------
  // Each half of each entry loads only on its own broadcast beat, so it sits
  // behind its own clock gate.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         load;
      logic         half_clk;
      logic [127:0] half_data;

      assign load = bc_valid && bc_slot == h && fill_entry == e;

      irc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_data <= bc_data;
      end

      assign vectors[256*e + 128*h +: 128] = half_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The checks start at the edge after the first sampled reset, because the
  // state before it is random. Only the checks read this flag, so synthesis
  // removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  a_fill_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    bc_valid && !clear |-> !ready[fill_entry]);

endmodule
