// ============================================================================
// dot32_slice_model.sv : behavioural 27x27 slice for the bench
// ============================================================================
module dot32_slice_model (
  input  logic        clk,
  input  logic [26:0] a,
  input  logic [26:0] b,
  input  logic [53:0] split,
  output logic [53:0] sum,
  output logic [53:0] carry
);

  logic [53:0] product_q;
  logic [53:0] split_q;

  always_ff @(posedge clk) begin
    product_q <= 54'(a) * 54'(b);
    split_q   <= split;
  end

  // Any pair whose sum is the product will do; the bench picks the split
  always_ff @(posedge clk) begin
    sum   <= product_q - split_q;
    carry <= split_q;
  end

endmodule
