// ============================================================================
// irc_tb_stream.sv : panel stream driver with idle gaps
// ============================================================================
`timescale 1ns/1ps

module irc_tb_stream #(
  parameter int BEATS_MAX = 65536
) (
  input  logic         clk,
  input  logic [63:0]  cycle,

  // Control from the testbench
  input  logic         start,
  input  logic         probe,
  input  logic         abort,
  input  logic [31:0]  base,
  input  logic [31:0]  count,
  input  logic [31:0]  last_index,
  input  logic [31:0]  gap_period,
  input  logic [31:0]  gap_lengths,

  // Panel stream
  input  logic         pnl_ready,
  output logic         pnl_valid,
  output logic         pnl_last,
  output logic [255:0] pnl_data,

  // Progress
  output logic         busy,
  output logic [31:0]  accepted,
  output logic [63:0]  first_cycle,
  output logic [63:0]  last_cycle,
  output int           errors
);

  logic [255:0] beats [0:BEATS_MAX-1];
  string        test_name;

  logic         probing;
  logic [31:0]  index;
  logic [31:0]  since_gap;
  logic [31:0]  gap_left;
  logic [1:0]   gap_select;

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh({"tests/cases/", test_name, "/beats.hex"}, beats);
  end

  function automatic logic [7:0] gap_length(input logic [1:0] select);
    return gap_lengths[8*select +: 8];
  endfunction

  // Beat sequencing
  always @(posedge clk) begin
    if (abort) begin
      pnl_valid <= 1'b0;
      pnl_last  <= 1'b0;
      busy      <= 1'b0;
      probing   <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      probing     <= probe;
      index       <= 0;
      accepted    <= 0;
      since_gap   <= 0;
      gap_left    <= 0;
      gap_select  <= 0;
      first_cycle <= 0;
      last_cycle  <= 0;
      pnl_valid   <= 1'b1;
      pnl_data    <= beats[base];
      pnl_last    <= (last_index == 0);
    end else if (busy && probing) begin
      if (pnl_valid && pnl_ready) begin
        errors <= errors + 1;
        $display("[%0d] stream: probe beat %0d accepted with no operation running", cycle, base);
      end
      if (index + 1 >= count) begin
        pnl_valid <= 1'b0;
        busy      <= 1'b0;
      end
      index <= index + 1;
    end else if (busy) begin
      if (pnl_valid && pnl_ready) begin
        accepted   <= accepted + 1;
        last_cycle <= cycle;
        if (accepted == 0)
          first_cycle <= cycle;
        if (index + 1 == count) begin
          pnl_valid <= 1'b0;
          pnl_last  <= 1'b0;
          busy      <= 1'b0;
        end else if (gap_period != 0 && since_gap + 1 == gap_period && gap_length(gap_select) != 0) begin
          pnl_valid  <= 1'b0;
          gap_left   <= gap_length(gap_select) - 1;
          gap_select <= gap_select + 1;
          since_gap  <= 0;
          index      <= index + 1;
        end else begin
          since_gap <= (gap_period != 0 && since_gap + 1 == gap_period) ? 0 : since_gap + 1;
          if (gap_period != 0 && since_gap + 1 == gap_period)
            gap_select <= gap_select + 1;
          index     <= index + 1;
          pnl_data  <= beats[base + index + 1];
          pnl_last  <= (last_index == index + 1);
        end
      end else if (!pnl_valid) begin
        if (gap_left == 0) begin
          pnl_valid <= 1'b1;
          pnl_data  <= beats[base + index];
          pnl_last  <= (last_index == index);
        end else begin
          gap_left <= gap_left - 1;
        end
      end
    end
  end

endmodule
