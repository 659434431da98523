// FP32 stage 5: normalize a product or a sum to 24 bits, guard and sticky
module lane_fp32_normalize (
  input  logic [47:0] value,
  input  logic        multiply,
  input  logic [9:0]  exponent,
  output logic [23:0] sig,
  output logic        guard,
  output logic        sticky,
  output logic [9:0]  exponent_out,
  output logic        sum_zero
);

  // leading zeros of a sum below the carry bit
  logic [4:0]  lead;
  logic [26:0] sum_shifted;

  always_comb begin
    lead = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        lead = 5'(26 - i);
      end
    end
  end

  assign sum_shifted = value[26:0] << lead;
  assign sum_zero = value[27:0] == 28'd0;

  // A product is 48 bits in [1, 4). A sum has its carry at bit 27, the hidden
  // bit at 26 and three bits below the significand.
  always_comb begin
    if (multiply) begin
      if (value[47]) begin
        sig = value[47:24];
        guard = value[23];
        sticky = |value[22:0];
        exponent_out = exponent + 10'd1;
      end else begin
        sig = value[46:23];
        guard = value[22];
        sticky = |value[21:0];
        exponent_out = exponent;
      end
    end else begin
      if (value[27]) begin
        sig = value[27:4];
        guard = value[3];
        sticky = |value[2:0];
        exponent_out = exponent + 10'd1;
      end else begin
        sig = sum_shifted[26:3];
        guard = sum_shifted[2];
        sticky = |sum_shifted[1:0];
        exponent_out = exponent - {5'd0, lead};
      end
    end
  end

endmodule
