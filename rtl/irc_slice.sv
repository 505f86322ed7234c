// ============================================================================
// irc_slice.sv : 27x27 unsigned multiplier with carry-save output
// ============================================================================
module irc_slice (
  input  logic        clk,
  input  logic [26:0] a,
  input  logic [26:0] b,
  output logic [53:0] sum,
  output logic [53:0] carry
);

  function automatic logic [53:0] majority(logic [53:0] x, logic [53:0] y, logic [53:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // ==========================================================================
  // Stage 1: partial products and reduction from 27 to 6 rows
  // ==========================================================================

  // Partial products
  logic [53:0] partial [27];

  always_comb begin
    for (int row = 0; row < 27; row++) begin
      partial[row] = {27'd0, a & {27{b[row]}}} << row;
    end
  end

  // 27 to 18
  logic [53:0] level1 [18];

  always_comb begin
    for (int group = 0; group < 9; group++) begin
      level1[2*group]   = partial[3*group] ^ partial[3*group+1] ^ partial[3*group+2];
      level1[2*group+1] = majority(partial[3*group], partial[3*group+1], partial[3*group+2]) << 1;
    end
  end

  // 18 to 12
  logic [53:0] level2 [12];

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      level2[2*group]   = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = majority(level1[3*group], level1[3*group+1], level1[3*group+2]) << 1;
    end
  end

  // 12 to 8
  logic [53:0] level3 [8];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level3[2*group]   = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = majority(level2[3*group], level2[3*group+1], level2[3*group+2]) << 1;
    end
  end

  // 8 to 6
  logic [53:0] level4 [6];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level4[2*group]   = level3[3*group] ^ level3[3*group+1] ^ level3[3*group+2];
      level4[2*group+1] = majority(level3[3*group], level3[3*group+1], level3[3*group+2]) << 1;
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
  end

  logic [53:0] rows_q [6];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 6; row++) begin
      rows_q[row] <= level4[row];
    end
  end

  // ==========================================================================
  // Stage 2: reduction from 6 to 2 rows
  // ==========================================================================

  // 6 to 4
  logic [53:0] level5 [4];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level5[2*group]   = rows_q[3*group] ^ rows_q[3*group+1] ^ rows_q[3*group+2];
      level5[2*group+1] = majority(rows_q[3*group], rows_q[3*group+1], rows_q[3*group+2]) << 1;
    end
  end

  // 4 to 3 to 2
  logic [53:0] level6 [3];
  logic [53:0] level7 [2];

  always_comb begin
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = majority(level5[0], level5[1], level5[2]) << 1;
    level6[2] = level5[3];
    level7[0] = level6[0] ^ level6[1] ^ level6[2];
    level7[1] = majority(level6[0], level6[1], level6[2]) << 1;
  end

  always_ff @(posedge clk) begin
    sum   <= level7[0];
    carry <= level7[1];
  end

endmodule
