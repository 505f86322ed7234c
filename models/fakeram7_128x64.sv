// ============================================================================
// fakeram7_128x64.sv : simulation model of the 128x64 SRAM macro
// ============================================================================
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // The output is unknown after a write or a cycle without enable, as in the
  // kit's views, so a design that relies on a held output fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
