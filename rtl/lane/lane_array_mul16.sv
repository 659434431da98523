// Stage 3 sums of the 16 x 16 products, four byte products each
module lane_array_mul16 (
  input  logic [255:0] products,
  input  logic         signed_mode,
  output logic [127:0] result
);

  // cells 4i to 4i + 3 hold low x low, low x high, high x low, high x high
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] low_low;
      logic [15:0] low_high;
      logic [15:0] high_low;
      logic [15:0] high_high;
      logic [31:0] row_outer;
      logic [31:0] row_left;
      logic [31:0] row_right;
      logic [31:0] csa_sum;
      logic [31:0] csa_carry;

      low_low = products[64 * i +: 16];
      low_high = products[64 * i + 16 +: 16];
      high_low = products[64 * i + 32 +: 16];
      high_high = products[64 * i + 48 +: 16];

      row_outer = {high_high, low_low};
      row_left = {{8{signed_mode & low_high[15]}}, low_high, 8'd0};
      row_right = {{8{signed_mode & high_low[15]}}, high_low, 8'd0};

      csa_sum = row_outer ^ row_left ^ row_right;
      csa_carry = ((row_outer & row_left) | (row_outer & row_right) | (row_left & row_right)) << 1;
      result[32 * i +: 32] = csa_sum + csa_carry;
    end
  end

endmodule
