// FP32 stage 1: unpack an element pair and order it by exponent
module lane_fp32_unpack (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [23:0] big_sig,
  output logic [23:0] small_sig,
  output logic [7:0]  shift,
  output logic [7:0]  big_exp,
  output logic        big_sign,
  output logic        small_sign,
  output logic        a_sign,
  output logic        b_sign,
  output logic [2:0]  a_class,
  output logic [2:0]  b_class
);

  // fields, with a zero exponent read as zero whatever the fraction
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign a_sig = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_sig = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign a_sign = a[31];
  assign b_sign = b[31] ^ subtract;

  // classes: nan, inf, zero
  assign a_class = {(a_exp == 8'hFF) && (a[22:0] != 23'd0), (a_exp == 8'hFF) && (a[22:0] == 23'd0), a_zero};
  assign b_class = {(b_exp == 8'hFF) && (b[22:0] != 23'd0), (b_exp == 8'hFF) && (b[22:0] == 23'd0), b_zero};

  // swap by exponent
  logic       a_first;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;

  assign a_first = a_exp >= b_exp;
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;
  assign big_sig = a_first ? a_sig : b_sig;
  assign small_sig = a_first ? b_sig : a_sig;
  assign shift = a_first ? a_minus_b : b_minus_a;
  assign big_exp = a_first ? a_exp : b_exp;
  assign big_sign = a_first ? a_sign : b_sign;
  assign small_sign = a_first ? b_sign : a_sign;

endmodule
