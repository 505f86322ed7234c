// ============================================================================
// irc_update.sv : x += d with two FP64 adders
// ============================================================================
module irc_update
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Operation
  input  logic         op_start,
  input  logic [2:0]   op_code,
  input  logic [7:0]   beats,
  input  logic [7:0]   base_entry,
  output logic         done,
  output logic [3:0]   flags,

  // Beats from the stream input, d on beat_data one cycle after take
  output logic         phase,
  input  logic         take,
  input  logic [255:0] beat_data,

  // x store
  output logic         x_read,
  output logic [7:0]   x_read_entry,
  input  logic [255:0] x_read_data,
  output logic         x_write,
  output logic [7:0]   x_write_entry,
  output logic [255:0] x_write_data
);

  // --------------------------------------------------------------------------
  // Phase and operation state
  // --------------------------------------------------------------------------
  logic       phase_q;
  logic       active_q;
  logic [7:0] read_count_q;
  logic [7:0] write_count_q;
  logic       clock_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign phase = phase_q;

  // Beats are taken only in phase 0 and read there, so every write-back falls
  // in phase 1 as long as the read-to-write latency stays odd.
  assign x_read       = take;
  assign x_read_entry = base_entry + read_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q <= 8'd0;
    end else if (op_start) begin
      read_count_q <= 8'd0;
    end else if (take) begin
      read_count_q <= read_count_q + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic         read_valid_q;
  logic         operand_valid_q;
  logic         second_q;
  logic [255:0] x_q;
  logic [255:0] d_q;
  logic [63:0]  adder_a [2];
  logic [63:0]  adder_b [2];
  logic         adder_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q    <= 1'b0;
      operand_valid_q <= 1'b0;
      second_q        <= 1'b0;
    end else begin
      read_valid_q    <= take;
      operand_valid_q <= read_valid_q;
      second_q        <= operand_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      x_q <= x_read_data;
      d_q <= beat_data;
    end
  end

  // Adder 0 takes words 0 then 1 (macro 0), adder 1 words 2 then 3 (macro 1)
  assign adder_in_valid = operand_valid_q || second_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      adder_a[k] = second_q ? x_q[128*k+64 +: 64] : x_q[128*k +: 64];
      adder_b[k] = second_q ? d_q[128*k+64 +: 64] : d_q[128*k +: 64];
    end
  end

  // --------------------------------------------------------------------------
  // Adders, clocked only during an update
  // --------------------------------------------------------------------------
  logic        adder_clk;
  logic [1:0]  sum_valid;
  logic [63:0] sum [2];
  logic [3:0]  sum_flags [2];

  // The enable is held in reset so the adders' own reset takes effect, and it
  // stays high until the last write-back, when their pipelines are empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable_q <= 1'b1;
    end else begin
      clock_enable_q <= active_q || (op_start && op_code == OP_UPDATE);
    end
  end

  irc_clock_gate u_adder_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .scan_en     (scan_en),
    .gated_clk   (adder_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_adder
    irc_fp64_add u_add (
      .clk       (adder_clk),
      .rst_n     (rst_n),
      .in_valid  (adder_in_valid),
      .a         (adder_a[k]),
      .b         (adder_b[k]),
      .out_valid (sum_valid[k]),
      .sum       (sum[k]),
      .flags     (sum_flags[k])
    );
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  logic        sum_second_q;
  logic [63:0] low_sum_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_second_q <= 1'b0;
      x_write      <= 1'b0;
    end else begin
      if (sum_valid[0]) begin
        sum_second_q <= !sum_second_q;
      end
      x_write <= sum_valid[0] && sum_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid[0] && !sum_second_q) begin
      low_sum_q[0] <= sum[0];
      low_sum_q[1] <= sum[1];
    end
    if (sum_valid[0] && sum_second_q) begin
      x_write_data <= {sum[1], low_sum_q[1], sum[0], low_sum_q[0]};
    end
  end

  assign x_write_entry = base_entry + write_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count_q <= 8'd0;
      active_q      <= 1'b0;
      done          <= 1'b0;
      flags         <= 4'd0;
    end else begin
      done  <= 1'b0;
      flags <= (sum_valid[0] ? sum_flags[0] : 4'd0) | (sum_valid[1] ? sum_flags[1] : 4'd0);
      if (op_start) begin
        write_count_q <= 8'd0;
        active_q      <= (op_code == OP_UPDATE);
      end else if (x_write) begin
        write_count_q <= write_count_q + 8'd1;
        if (write_count_q == beats) begin
          active_q <= 1'b0;
          done     <= 1'b1;
        end
      end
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

  read_write_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(x_read && x_write));

  write_in_phase_one : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !x_write || phase_q);

  adders_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    sum_valid[0] == sum_valid[1]);

endmodule
