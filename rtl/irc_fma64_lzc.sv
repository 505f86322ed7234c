// ============================================================================
// irc_fma64_lzc.sv : leading-zero count, binary tree
// ============================================================================
module irc_fma64_lzc #(
  parameter int COUNT_BITS = 8,
  parameter int WIDTH      = 1 << COUNT_BITS
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,
  output logic                  all_zero
);

  // Each pass merges neighbouring groups in place. Group 2g+1 is the more
  // significant one, so its count wins unless it is all zero.
  logic [COUNT_BITS-1:0] group_count [WIDTH];
  logic                  group_zero  [WIDTH];

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      group_zero[bit_index]  = ~value[bit_index];
      group_count[bit_index] = '0;
    end

    for (int level = 0; level < COUNT_BITS; level++) begin
      for (int group = 0; group < (WIDTH >> (level + 1)); group++) begin
        if (group_zero[2*group+1]) begin
          group_count[group] = group_count[2*group] | (COUNT_BITS'(1) << level);
        end else begin
          group_count[group] = group_count[2*group+1];
        end
        group_zero[group] = group_zero[2*group+1] & group_zero[2*group];
      end
    end
  end

  assign count    = group_count[0];
  assign all_zero = group_zero[0];

endmodule
