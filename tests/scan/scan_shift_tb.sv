// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int    CHAINS     = 36;
  parameter int    MAX_LENGTH = 4096;
  parameter string TABLE      = "chains.hex";

  localparam real SHIFT_PERIOD   = 10.0;
  localparam int  PATTERN_LENGTH = 64;

  logic              shift_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  scan_dut dut (.*);

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  // Each entry holds the chain length above its inversion parity.
  logic [31:0] table_entry [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest = 0;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // A different pseudo-random word per chain, so a swap between chains shows.
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Input bit n is applied before rising edge n and must appear at the chain
  // output after edge n + length - 1, where it is sampled on the falling edge.
  int errors = 0;
  int checked = 0;

  initial begin
    $readmemh(TABLE, table_entry);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entry[chain])) begin
        $fatal(1, "chain table %s has no entry for chain %0d", TABLE, chain);
      end
      length[chain]   = table_entry[chain][31:8];
      inverted[chain] = table_entry[chain][0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest > MAX_LENGTH) begin
      $fatal(1, "chain of %0d flops exceeds %0d", longest, MAX_LENGTH);
    end

    for (int cycle = 0; cycle < longest + PATTERN_LENGTH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < PATTERN_LENGTH) begin
          checked++;
          if (scan_out[chain] !== (pattern_bit(chain, index) ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, index,
                       scan_out[chain], pattern_bit(chain, index) ^ inverted[chain]);
            end
          end
        end
      end
    end

    $display("scan_shift: %0d chains, longest %0d, %0d bits checked, %0d errors",
             CHAINS, longest, checked, errors);
    if (errors != 0 || checked != CHAINS * PATTERN_LENGTH) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
