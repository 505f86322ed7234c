// ============================================================================
// irc_dot32_csa.sv : 3:2 carry-save adder row
// ============================================================================
module irc_dot32_csa #(
  parameter int WIDTH = 55
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // Carry out of the top bit is dropped; the sum is taken modulo 2^WIDTH
  assign sum      = a ^ b ^ c;
  assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  assign carry    = {majority, 1'b0};

endmodule
