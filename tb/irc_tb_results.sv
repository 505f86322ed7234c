// ============================================================================
// irc_tb_results.sv : result stream checker and backpressure
// ============================================================================
`timescale 1ns/1ps

module irc_tb_results #(
  parameter int RESULTS_MAX = 65536
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         check_x,

  // Control from the testbench
  input  logic         arm,
  input  logic         abort,
  input  logic [31:0]  base,
  input  logic [31:0]  count,
  input  logic         wide,
  input  logic [1:0]   ready_mode,
  input  logic [31:0]  ready_arg,
  input  logic         hold_push,
  input  logic [31:0]  hold_after,
  input  logic [31:0]  hold_cycles,

  // Result stream
  input  logic         res_valid,
  input  logic         res_last,
  input  logic [127:0] res_data,
  input  logic [3:0]   res_keep,
  output logic         res_ready,

  // Progress and figures
  output logic         armed,
  output logic         done,
  output logic [31:0]  beats,
  output logic [63:0]  first_full_cycle,
  output logic [63:0]  last_full_cycle,
  output logic [63:0]  window_results,
  output logic [63:0]  last_beat_cycle,
  output int           errors
);

  logic [127:0] expected [0:RESULTS_MAX-1];
  string        test_name;

  logic [31:0]  lane_count [4];
  logic [63:0]  results_seen;
  logic [63:0]  results_before_first;
  logic         seen_full;
  logic [31:0]  hold_after_queue [$];
  logic [31:0]  hold_cycles_queue [$];
  logic [31:0]  hold_left;
  logic [31:0]  lfsr;

  initial begin
    errors    = 0;
    armed     = 1'b0;
    done      = 1'b0;
    hold_left = 0;
    lfsr      = 32'h1;
    res_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh({"tests/cases/", test_name, "/lanes.hex"}, expected);
  end

  // Mismatch report, first few in full
  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 12)
      $display("[%0d] results: %s", cycle, text);
  endtask

  // Backpressure
  always @(posedge clk) begin
    logic ready_base;
    logic [31:0] next_lfsr;

    next_lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr <= next_lfsr;
    case (ready_mode)
      2'd0:    ready_base = 1'b1;
      2'd1:    ready_base = (next_lfsr[7:0] < ready_arg[7:0]);
      default: ready_base = 1'b0;
    endcase

    if (arm || abort) begin
      hold_after_queue.delete();
      hold_cycles_queue.delete();
    end
    if (hold_push) begin
      hold_after_queue.push_back(hold_after);
      hold_cycles_queue.push_back(hold_cycles);
    end

    if (hold_left != 0) begin
      hold_left <= hold_left - 1;
      res_ready <= (hold_left == 1) && ready_base;
    end else if (armed && hold_after_queue.size() != 0 && beats >= hold_after_queue[0]) begin
      hold_left <= hold_cycles_queue[0];
      res_ready <= (hold_cycles_queue[0] == 0) && ready_base;
      void'(hold_after_queue.pop_front());
      void'(hold_cycles_queue.pop_front());
    end else begin
      res_ready <= ready_base;
    end
  end

  // Checking
  always @(posedge clk) begin
    if (check_x && ($isunknown(res_valid) || (res_valid && $isunknown({res_last, res_keep}))))
      report($sformatf("res_valid, res_last or res_keep unknown (%b %b %b)", res_valid, res_last, res_keep));

    if (abort) begin
      armed <= 1'b0;
      done  <= 1'b0;
    end else if (arm) begin
      armed                <= 1'b1;
      done                 <= (count == 0);
      beats                <= 0;
      results_seen         <= 0;
      results_before_first <= 0;
      seen_full            <= 1'b0;
      first_full_cycle     <= 0;
      last_full_cycle      <= 0;
      window_results       <= 0;
      last_beat_cycle      <= 0;
      for (int t = 0; t < 4; t++)
        lane_count[t] <= 0;
    end else if (res_valid === 1'b1 && res_ready) begin
      if (!armed || done) begin
        report($sformatf("result beat with nothing expected (keep %b data %h)", res_keep, res_data));
      end else begin
        int  lanes;
        logic finished;

        lanes    = 0;
        finished = 1'b1;
        if (wide && res_keep !== 4'b1111)
          report($sformatf("FP64 beat %0d with keep %b", beats, res_keep));
        if (res_keep == 4'b0000)
          report($sformatf("beat %0d carries no lane", beats));
        for (int t = 0; t < 4; t++) begin
          logic [31:0] want;
          logic [31:0] got;

          if (res_keep[t]) begin
            lanes++;
            if (lane_count[t] >= count) begin
              report($sformatf("lane %0d: result beyond the %0d expected (%h)", t, count, res_data[32*t +: 32]));
            end else begin
              want = expected[base + lane_count[t]][32*t +: 32];
              got  = res_data[32*t +: 32];
              if (got !== want)
                report($sformatf("lane %0d result %0d: got %h, expected %h", t, lane_count[t], got, want));
            end
          end
          if (lane_count[t] + res_keep[t] < count)
            finished = 1'b0;
        end
        for (int t = 0; t < 4; t++)
          lane_count[t] <= lane_count[t] + res_keep[t];

        if (res_last !== finished)
          report($sformatf("res_last %b on beat %0d, expected %b", res_last, beats, finished));

        if (res_keep == 4'b1111) begin
          if (!seen_full) begin
            first_full_cycle     <= cycle;
            results_before_first <= results_seen;
            seen_full            <= 1'b1;
          end
          last_full_cycle <= cycle;
          window_results  <= results_seen + 4 - (seen_full ? results_before_first : results_seen);
        end
        results_seen    <= results_seen + lanes;
        beats           <= beats + 1;
        last_beat_cycle <= cycle;
        done            <= finished;
      end
    end
  end

endmodule
