// ============================================================================
// irc_tile.sv : compute tile, eight slices and twenty macros
// ============================================================================
module irc_tile
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cmd_panels,
  input  logic [3:0]   cmd_passes,
  input  logic [5:0]   cmd_credits,

  input  logic         pw_valid,
  input  logic         pw_kind,
  input  logic [7:0]   pw_row,
  input  logic [255:0] pw_data,

  input  logic         bc_valid,
  input  logic         bc_slot,
  input  logic [127:0] bc_data,

  input  logic         rs_credit,
  output logic         rs_valid,
  output logic [127:0] rs_data,
  output logic         rs_last,
  output logic         rs_vreq,
  output logic [7:0]   rs_vreq_tag,
  output logic         rs_buf_free,
  output logic         rs_done,
  output logic [62:0]  rs_norm,
  output logic [3:0]   rs_flags
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic         rst_n_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_op_q;
  logic [7:0]   cmd_panels_q;
  logic [3:0]   cmd_passes_q;
  logic [5:0]   cmd_credits_q;
  logic         pw_valid_q;
  logic         pw_kind_q;
  logic [7:0]   pw_row_q;
  logic [255:0] pw_data_q;
  logic         bc_valid_q;
  logic         bc_slot_q;
  logic [127:0] bc_data_q;
  logic         rs_credit_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cmd_valid_q <= 1'b0;
      pw_valid_q  <= 1'b0;
      bc_valid_q  <= 1'b0;
      rs_credit_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      pw_valid_q  <= pw_valid;
      bc_valid_q  <= bc_valid;
      rs_credit_q <= rs_credit;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_q      <= cmd_op;
    cmd_panels_q  <= cmd_panels;
    cmd_passes_q  <= cmd_passes;
    cmd_credits_q <= cmd_credits;
    pw_kind_q     <= pw_kind;
    pw_row_q      <= pw_row;
    pw_data_q     <= pw_data;
    bc_slot_q     <= bc_slot;
    bc_data_q     <= bc_data;
  end

  logic fp64_mode;
  logic panel_write;
  logic copy_write;

  assign fp64_mode   = cmd_op_q == OP_RESID[1:0];
  assign panel_write = pw_valid_q && !pw_kind_q;
  assign copy_write  = pw_valid_q && pw_kind_q;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic              fill_buffer;
  logic [1:0]        vector_ready;
  logic              vector_release;
  logic              vector_release_entry;
  logic [SLICES-1:0] bank_read_enable;
  logic [SLICES-1:0] bank_read_valid;
  logic              bank_read_buffer;
  logic [6:0]        bank_read_entry;
  logic              xbar_half;
  logic [1:0]        xbar_column;
  logic              xbar_vector;
  logic              resid_read_valid;
  logic [6:0]        resid_read_row;
  logic              resid_read_b;
  logic              writeback_valid;
  logic [6:0]        writeback_row;
  logic              result_valid;
  logic              result_last;
  logic              fp32_expected;
  logic              fp64_expected;
  logic              fp32_units_on;
  logic              fp64_units_on;
  logic              rows_in_flight;

  irc_tile_seq u_seq (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .cmd_valid            (cmd_valid_q),
    .fp64_mode            (fp64_mode),
    .panels_m1            (cmd_panels_q),
    .passes_m1            (cmd_passes_q),
    .cmd_credits          (cmd_credits_q),
    .credit_return        (rs_credit_q),
    .done                 (rs_done),
    .panel_write          (panel_write),
    .copy_write           (copy_write),
    .write_row            (pw_row_q),
    .fill_buffer          (fill_buffer),
    .vector_ready         (vector_ready),
    .vector_release       (vector_release),
    .vector_release_entry (vector_release_entry),
    .bank_read_enable     (bank_read_enable),
    .bank_read_valid      (bank_read_valid),
    .bank_read_buffer     (bank_read_buffer),
    .bank_read_entry      (bank_read_entry),
    .xbar_half            (xbar_half),
    .xbar_column          (xbar_column),
    .xbar_vector          (xbar_vector),
    .resid_read_valid     (resid_read_valid),
    .resid_read_row       (resid_read_row),
    .resid_read_b         (resid_read_b),
    .writeback_valid      (writeback_valid),
    .writeback_row        (writeback_row),
    .result_valid         (result_valid),
    .result_last          (result_last),
    .fp32_expected        (fp32_expected),
    .fp64_expected        (fp64_expected),
    .fp32_units_on        (fp32_units_on),
    .fp64_units_on        (fp64_units_on),
    .rows_in_flight       (rows_in_flight),
    .rs_vreq              (rs_vreq),
    .rs_vreq_tag          (rs_vreq_tag),
    .rs_buf_free          (rs_buf_free)
  );

  // --------------------------------------------------------------------------
  // Panel banks
  // --------------------------------------------------------------------------
  // FP32 bank k takes word k of every row. FP64 word c of row r goes to bank
  // 2c + r[7], so each FP64 beat writes the four banks of one lane.
  logic [SLICES-1:0]    bank_address_valid;
  logic [SLICES-1:0]    bank_data_valid;
  logic [64*SLICES-1:0] bank_data;

  for (genvar k = 0; k < SLICES; k++) begin : u_bank
    logic        write_valid;
    logic [63:0] write_word;

    assign write_valid = panel_write && (!fp64_mode || pw_row_q[7] == k[0]);
    assign write_word  = fp64_mode ? pw_data_q[64*(k/2) +: 64] : {32'd0, pw_data_q[32*k +: 32]};

    irc_panel_bank u_unit (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .write_valid   (write_valid),
      .write_fp64    (fp64_mode),
      .write_buffer  (fill_buffer),
      .write_row     (pw_row_q),
      .write_word    (write_word),
      .read_enable   (bank_read_enable[k]),
      .read_valid    (bank_read_valid[k]),
      .read_buffer   (bank_read_buffer),
      .read_entry    (bank_read_entry),
      .address_valid (bank_address_valid[k]),
      .data_valid    (bank_data_valid[k]),
      .data          (bank_data[64*k +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Residual banks
  // --------------------------------------------------------------------------
  logic [63:0] addend        [FMA_LANES];
  logic        addend_valid  [FMA_LANES];
  logic [63:0] fma_result    [FMA_LANES];
  logic [3:0]  fma_flags     [FMA_LANES];
  logic        fma_out_valid [FMA_LANES];

  irc_resid_bank u_resid0 (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .copy_valid      (copy_write && !pw_row_q[7]),
    .copy_row        (pw_row_q[6:0]),
    .copy_data       (pw_data_q),
    .read_valid      (resid_read_valid),
    .read_row        (resid_read_row),
    .read_b          (resid_read_b),
    .addend_valid    (addend_valid[0]),
    .addend          (addend[0]),
    .writeback_valid (writeback_valid),
    .writeback_row   (writeback_row),
    .writeback_data  (fma_result[0])
  );

  irc_resid_bank u_resid1 (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .copy_valid      (copy_write && pw_row_q[7]),
    .copy_row        (pw_row_q[6:0]),
    .copy_data       (pw_data_q),
    .read_valid      (resid_read_valid),
    .read_row        (resid_read_row),
    .read_b          (resid_read_b),
    .addend_valid    (addend_valid[1]),
    .addend          (addend[1]),
    .writeback_valid (writeback_valid),
    .writeback_row   (writeback_row),
    .writeback_data  (fma_result[1])
  );

  // --------------------------------------------------------------------------
  // Vector register
  // --------------------------------------------------------------------------
  logic [511:0] vectors;

  irc_vec_reg u_vec (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .clear         (cmd_valid_q),
    .bc_valid      (bc_valid_q),
    .bc_slot       (bc_slot_q),
    .bc_data       (bc_data_q),
    .release_valid (vector_release),
    .release_entry (vector_release_entry),
    .ready         (vector_ready),
    .vectors       (vectors)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic                 operand_valid;
  logic                 operand_fp64;
  logic [27*SLICES-1:0] slice_a;
  logic [27*SLICES-1:0] slice_b;
  logic [32*SLICES-1:0] word_p;
  logic [32*SLICES-1:0] word_v;

  irc_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .bank_valid    (bank_data_valid),
    .bank_data     (bank_data),
    .fp64          (fp64_mode),
    .half          (xbar_half),
    .column        (xbar_column),
    .vector_entry  (xbar_vector),
    .vectors       (vectors),
    .operand_valid (operand_valid),
    .operand_fp64  (operand_fp64),
    .slice_a       (slice_a),
    .slice_b       (slice_b),
    .word_p        (word_p),
    .word_v        (word_v)
  );

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------
  // Each unit clock runs during reset and for its own operation, which ends
  // two cycles after the unit's last output, so no gated register is needed
  // while its clock is off.
  logic slice_clk;
  logic fp32_clk;
  logic fp64_clk;

  irc_clock_gate u_slice_gate (
    .clk       (clk),
    .enable    (fp32_units_on || fp64_units_on || !rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  irc_clock_gate u_fp32_gate (
    .clk       (clk),
    .enable    (fp32_units_on || !rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (fp32_clk)
  );

  irc_clock_gate u_fp64_gate (
    .clk       (clk),
    .enable    (fp64_units_on || !rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (fp64_clk)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  logic [54*SLICES-1:0] pp_sum;
  logic [54*SLICES-1:0] pp_carry;

  for (genvar s = 0; s < SLICES; s++) begin : u_slice
    irc_slice u_unit (
      .clk   (slice_clk),
      .a     (slice_a[27*s +: 27]),
      .b     (slice_b[27*s +: 27]),
      .sum   (pp_sum[54*s +: 54]),
      .carry (pp_carry[54*s +: 54])
    );
  end

  // --------------------------------------------------------------------------
  // FP32 reduction
  // --------------------------------------------------------------------------
  logic        dot32_out_valid;
  logic [31:0] dot32_result;

  irc_dot32 u_dot32 (
    .clk       (fp32_clk),
    .rst_n     (rst_n_q),
    .in_valid  (operand_valid && !operand_fp64),
    .p_word    (word_p),
    .v_word    (word_v),
    .pp_sum    (pp_sum),
    .pp_carry  (pp_carry),
    .out_valid (dot32_out_valid),
    .result    (dot32_result)
  );

  // --------------------------------------------------------------------------
  // FP64 lanes
  // --------------------------------------------------------------------------
  irc_fma64 u_fma0 (
    .clk       (fp64_clk),
    .rst_n     (rst_n_q),
    .in_valid  (operand_valid && operand_fp64),
    .op_a      (word_p[63:0]),
    .op_b      (word_v[63:0]),
    .pp_sum    (pp_sum[0 +: 216]),
    .pp_carry  (pp_carry[0 +: 216]),
    .addend    (addend[0]),
    .out_valid (fma_out_valid[0]),
    .result    (fma_result[0]),
    .flags     (fma_flags[0])
  );

  irc_fma64 u_fma1 (
    .clk       (fp64_clk),
    .rst_n     (rst_n_q),
    .in_valid  (operand_valid && operand_fp64),
    .op_a      (word_p[127:64]),
    .op_b      (word_v[127:64]),
    .pp_sum    (pp_sum[216 +: 216]),
    .pp_carry  (pp_carry[216 +: 216]),
    .addend    (addend[1]),
    .out_valid (fma_out_valid[1]),
    .result    (fma_result[1]),
    .flags     (fma_flags[1])
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  irc_tile_out u_out (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .start        (cmd_valid_q),
    .result_valid (result_valid),
    .result_fp64  (fp64_mode),
    .result_last  (result_last),
    .fp32_result  (dot32_result),
    .fp64_result0 (fma_result[0]),
    .fp64_result1 (fma_result[1]),
    .flags_valid  (fma_out_valid[0]),
    .flags0       (fma_flags[0]),
    .flags1       (fma_flags[1]),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .rs_done      (rs_done),
    .rs_norm      (rs_norm),
    .rs_flags     (rs_flags)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The checks start at the edge after the first sampled reset, because the
  // state before it is random. Only the checks read this flag, so synthesis
  // removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n_q)
      reset_seen <= 1'b1;

  // Operand latency: a read issued to the bank address register reaches the
  // slice operand register exactly four cycles later.
  // Both checks look back across cycles, so they wait until the reset has
  // been released for that long; a short reset inside the window clears the
  // pipeline and would fail them wrongly.
  a_operand_latency : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !reset_seen)
    !($past(rst_n_q, 1) && $past(rst_n_q, 2) && $past(rst_n_q, 3) && $past(rst_n_q, 4)) ||
    operand_valid == $past(|bank_address_valid, 4));

  // The addend reaches the FMA in cycle 6 with its row's products.
  a_addend_aligned : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !reset_seen)
    !($past(rst_n_q, 1) && $past(rst_n_q, 2)) ||
    (addend_valid[0] == $past(operand_valid && operand_fp64, 2) &&
     addend_valid[1] == addend_valid[0]));

  a_dot32_aligned : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !reset_seen)
    dot32_out_valid == fp32_expected);

  a_fma_aligned : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !reset_seen)
    fma_out_valid[0] == fp64_expected && fma_out_valid[1] == fp64_expected);

  a_fp32_clock_on : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !reset_seen)
    !fp32_units_on && !fp64_mode |-> !rows_in_flight && !dot32_out_valid);

  a_fp64_clock_on : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !reset_seen)
    !fp64_units_on && fp64_mode |-> !rows_in_flight && !fma_out_valid[0] && !fma_out_valid[1]);

endmodule
