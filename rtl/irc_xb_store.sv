// ============================================================================
// irc_xb_store.sv : x and b vector store, four macros
// ============================================================================
module irc_xb_store (
  input  logic         clk,
  input  logic         rst_n,

  // Vector load
  input  logic         load_write,
  input  logic         load_to_b,
  input  logic [7:0]   load_entry,
  input  logic [255:0] load_data,

  // Update read and write-back of x
  input  logic         update_read,
  input  logic [7:0]   update_read_entry,
  input  logic         update_write,
  input  logic [7:0]   update_write_entry,
  input  logic [255:0] update_write_data,

  // Broadcast read
  input  logic         bcast_read,
  input  logic         bcast_from_b,
  input  logic [7:0]   bcast_entry,

  // Read data, one cycle after the read
  output logic [255:0] x_read_data,
  output logic [255:0] b_read_data
);

  // Word g lives in macro (g>>1)&1, entry g>>2, half g&1, so a four-word row
  // takes the same entry in both macros of its vector.
  logic         x_load;
  logic         x_bcast;
  logic         x_enable;
  logic         x_write;
  logic [7:0]   x_entry;
  logic [255:0] x_write_data;

  logic         b_load;
  logic         b_bcast;
  logic         b_enable;
  logic [7:0]   b_entry;

  // x requests
  assign x_load       = load_write && !load_to_b;
  assign x_bcast      = bcast_read && !bcast_from_b;
  assign x_enable     = x_load || x_bcast || update_read || update_write;
  assign x_write      = x_load || update_write;
  assign x_write_data = x_load ? load_data : update_write_data;

  always_comb begin
    if (x_load) begin
      x_entry = load_entry;
    end else if (update_write) begin
      x_entry = update_write_entry;
    end else if (update_read) begin
      x_entry = update_read_entry;
    end else begin
      x_entry = bcast_entry;
    end
  end

  // b requests
  assign b_load   = load_write && load_to_b;
  assign b_bcast  = bcast_read && bcast_from_b;
  assign b_enable = b_load || b_bcast;
  assign b_entry  = b_load ? load_entry : bcast_entry;

  // Macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    irc_sram_256x128 u_x (
      .clk     (clk),
      .ce_in   (x_enable),
      .we_in   (x_write),
      .addr_in (x_entry),
      .wd_in   (x_write_data[128*m +: 128]),
      .rd_out  (x_read_data[128*m +: 128])
    );

    irc_sram_256x128 u_b (
      .clk     (clk),
      .ce_in   (b_enable),
      .we_in   (b_load),
      .addr_in (b_entry),
      .wd_in   (load_data[128*m +: 128]),
      .rd_out  (b_read_data[128*m +: 128])
    );
  end

  // The checks start at the edge after the first sampled reset, because the
  // state before it is random. Only the checks read this flag, so synthesis
  // removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // One access per macro and cycle
  x_single_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ({2'd0, x_load} + {2'd0, x_bcast} + {2'd0, update_read} + {2'd0, update_write}) <= 3'd1);

  b_single_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(b_load && b_bcast));

endmodule
