// FP32 stage 2: alignment of an add, and sign, exponent and special values
module lane_fp32_align (
  input  logic        multiply,
  input  logic [23:0] big_sig,
  input  logic [23:0] small_sig,
  input  logic [7:0]  shift,
  input  logic [7:0]  big_exp,
  input  logic        big_sign,
  input  logic        small_sign,
  input  logic [7:0]  a_exp,
  input  logic [7:0]  b_exp,
  input  logic        a_sign,
  input  logic        b_sign,
  input  logic [2:0]  a_class,
  input  logic [2:0]  b_class,
  output logic [23:0] big_out,
  output logic [26:0] aligned,
  output logic        eff_sub,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic        nan,
  output logic        inf,
  output logic        zero,
  output logic        zero_sign
);

  // align, with bits shifted past the guard bits ORed into bit 0
  logic [53:0] shifted;
  logic        sticky;
  logic [26:0] small_aligned;

  assign shifted = {small_sig, 30'd0} >> shift[4:0];
  assign sticky = |shifted[26:0];

  always_comb begin
    if (shift >= 8'd27) begin
      small_aligned = {26'd0, |small_sig};
    end else begin
      small_aligned = shifted[53:27] | {26'd0, sticky};
    end
  end

  // With equal exponents the smaller significand may have come first, so the
  // pair is swapped here and the difference in stage 4 never goes negative.
  logic swap;

  assign swap = (shift == 8'd0) && (small_sig > big_sig);
  assign big_out = swap ? small_sig : big_sig;
  assign aligned = swap ? {big_sig, 3'd0} : small_aligned;
  assign eff_sub = big_sign ^ small_sign;
  assign zero_sign = big_sign & small_sign;

  // sign, exponent and special values
  logic a_nan;
  logic a_inf;
  logic a_zero;
  logic b_nan;
  logic b_inf;
  logic b_zero;

  assign {a_nan, a_inf, a_zero} = a_class;
  assign {b_nan, b_inf, b_zero} = b_class;

  always_comb begin
    if (multiply) begin
      sign = a_sign ^ b_sign;
      exponent = {2'b00, a_exp} + {2'b00, b_exp} - 10'd127;
      nan = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
      inf = a_inf || b_inf;
      zero = a_zero || b_zero;
    end else begin
      sign = swap ? small_sign : big_sign;
      exponent = {2'b00, big_exp};
      nan = a_nan || b_nan || (a_inf && b_inf && eff_sub);
      inf = a_inf || b_inf;
      zero = 1'b0;
    end
  end

endmodule
