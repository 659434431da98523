// FP32 stage 6: round to nearest even and pack
module lane_fp32_round (
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [23:0] sig,
  input  logic        guard,
  input  logic        sticky,
  input  logic        zero,
  input  logic        nan,
  input  logic        inf,
  output logic [31:0] result
);

  import valu_pkg::*;

  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_rounded;

  assign round_up = guard & (sticky | sig[0]);
  assign rounded = {1'b0, sig} + {24'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[24]};

  // The exponent is signed here: a product of two small numbers goes below
  // zero, and a large one above 255.
  logic overflow;
  logic underflow;

  assign overflow = !exponent_rounded[9] && (exponent_rounded[8:0] >= 9'd255);
  assign underflow = exponent_rounded[9] || (exponent_rounded == 10'd0);

  always_comb begin
    if (nan) begin
      result = FP32_QNAN;
    end else if (inf || (overflow && !zero)) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (zero || underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, exponent_rounded[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
