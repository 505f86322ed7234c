// ============================================================================
// irc_f64_to_f32.sv : FP64 to FP32 conversion, nearest even
// ============================================================================
module irc_f64_to_f32 (
  input  logic        clk,
  input  logic [63:0] in,
  output logic [31:0] out
);

  // FP64 exponents from 897 map to FP32 normals, from 1151 overflow
  localparam logic [10:0] NORMAL_MIN = 11'd897;
  localparam logic [10:0] OVERFLOW   = 11'd1151;

  logic        sign;
  logic [10:0] exponent;
  logic [51:0] fraction;
  logic        top;
  logic        nan;

  assign sign     = in[63];
  assign exponent = in[62:52];
  assign fraction = in[51:0];
  assign top      = &exponent;
  assign nan      = top && fraction != '0;

  // Right shift that leaves 24 bits; saturated where only sticky remains
  logic        normal;
  logic [10:0] deficit;
  logic [5:0]  shift;

  assign normal  = exponent >= NORMAL_MIN;
  assign deficit = NORMAL_MIN - exponent;
  assign shift   = normal ? 6'd29 : (deficit > 11'd34) ? 6'd63 : 6'(deficit) + 6'd29;

  // Shift with guard and sticky
  logic [52:0]  significand53;
  logic [86:0]  shifted;
  logic [23:0]  significand;
  logic         guard;
  logic         sticky;
  logic         round_up;

  assign significand53 = {exponent != '0, fraction};
  assign shifted       = 87'({significand53, 63'd0} >> shift);
  assign significand   = shifted[86:63];
  assign guard         = shifted[62];
  assign sticky        = shifted[61:0] != '0;
  assign round_up      = guard && (sticky || significand[0]);

  // Pack; a carry into the exponent field from 254 gives infinity
  logic [7:0]  exp_field;
  logic [30:0] rounded;
  logic [31:0] out_d;

  assign exp_field = normal ? 8'(exponent - NORMAL_MIN) : 8'd0;
  assign rounded   = {exp_field, 23'd0} + 31'(significand) + 31'(round_up);

  always_comb begin
    if (nan)
      out_d = 32'h7fc0_0000;
    else if (exponent >= OVERFLOW)
      out_d = {sign, 8'hff, 23'd0};
    else
      out_d = {sign, rounded};
  end

  always_ff @(posedge clk) begin
    out <= out_d;
  end

endmodule
