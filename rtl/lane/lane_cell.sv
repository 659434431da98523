// One 16-bit column of the arithmetic array, computing A x B + C + D. Stage 1
// reduces the 8 x 8 partial products (or, for an add, the operand C) to a
// carry-save pair. Stage 2 adds the pair to D or to the accumulator, as one
// 16-bit sum or two 8-bit sums, and saturates. The stage 2 register is the
// MAC accumulator, so its gated clock must stay off between MACs.
module lane_cell (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic [7:0]  mul_a,
  input  logic [7:0]  mul_b,
  input  logic        a_signed,
  input  logic        b_signed,
  input  logic        add,
  input  logic [15:0] add_y,
  input  logic [15:0] addend,
  input  logic        chain,
  input  logic        split,
  input  logic        carry_lo,
  input  logic        carry_hi,
  input  logic        sat,
  input  logic        sat_signed,
  input  logic        sat_floor,
  output logic [15:0] result,
  output logic        carry
);

  // partial products
  logic [15:0] a_wide;
  logic [15:0] rows [9];

  assign a_wide = {{8{a_signed & mul_a[7]}}, mul_a};

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      rows[j] = mul_b[j] ? (a_wide << j) : 16'd0;
    end
    // An add has no product, so its second operand joins the first row.
    rows[0] = rows[0] | (add ? add_y : 16'd0);
    // A negative weight on b[7] is taken as the complemented row plus one.
    rows[7] = (mul_b[7] ? a_wide : 16'd0);
    if (b_signed) begin
      rows[7] = ~rows[7];
    end
    rows[7] = rows[7] << 7;
    rows[8] = {8'd0, b_signed, 7'd0};
  end

  // carry-save tree, 9 rows to 2
  logic [15:0] l1_sum [3];
  logic [15:0] l1_carry [3];
  logic [15:0] l2_sum [2];
  logic [15:0] l2_carry [2];
  logic [15:0] l3_sum;
  logic [15:0] l3_carry;
  logic [15:0] product_sum;
  logic [15:0] product_carry;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      l1_sum[g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      l1_carry[g] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end

    l2_sum[0] = l1_sum[0] ^ l1_carry[0] ^ l1_sum[1];
    l2_carry[0] = ((l1_sum[0] & l1_carry[0]) | (l1_sum[0] & l1_sum[1]) | (l1_carry[0] & l1_sum[1])) << 1;
    l2_sum[1] = l1_carry[1] ^ l1_sum[2] ^ l1_carry[2];
    l2_carry[1] = ((l1_carry[1] & l1_sum[2]) | (l1_carry[1] & l1_carry[2]) | (l1_sum[2] & l1_carry[2])) << 1;

    l3_sum = l2_sum[0] ^ l2_carry[0] ^ l2_sum[1];
    l3_carry = ((l2_sum[0] & l2_carry[0]) | (l2_sum[0] & l2_sum[1]) | (l2_carry[0] & l2_sum[1])) << 1;

    product_sum = l3_sum ^ l3_carry ^ l2_carry[1];
    product_carry = ((l3_sum & l3_carry) | (l3_sum & l2_carry[1]) | (l3_carry & l2_carry[1])) << 1;
  end

  // The carry-save pair hides the sign of what it holds, so we keep the sign
  // of the exact product (MAC) or of the operand C (add) for saturation.
  logic product_negative;

  assign product_negative = ((a_signed & mul_a[7]) ^ (b_signed & mul_b[7])) & (|mul_a) & (|mul_b);

  // stage 1 registers
  logic [15:0] pair_sum;
  logic [15:5] pair_carry;
  logic [15:0] addend_q;
  logic        high_sign_y;
  logic        low_sign_y;

  always_ff @(posedge clk_stage1) begin
    pair_sum <= product_sum;
    pair_carry <= product_carry[15:5];
    addend_q <= addend;
    high_sign_y <= add ? add_y[15] : product_negative;
    low_sign_y <= add_y[7];
  end

  // 3:2 compressor with the accumulator
  logic [15:0] acc;
  logic [15:0] pair_carry_full;
  logic [15:0] csa_sum;
  logic [15:0] csa_major;

  // The five low bits of the tree's carry vector are always zero and are not
  // registered.
  assign pair_carry_full = {pair_carry, 5'd0};
  assign acc = chain ? result : addend_q;
  assign csa_sum = pair_sum ^ pair_carry_full ^ acc;
  assign csa_major = (pair_sum & pair_carry_full) | (pair_sum & acc) | (pair_carry_full & acc);

  // One 18-bit add. Bit 8 is an extra column that passes the low carry on
  // for a 16-bit sum and stops it for two 8-bit sums, where the high half
  // takes its own carry-in.
  logic [17:0] add_left;
  logic [17:0] add_right;
  logic [17:0] add_total;

  assign add_left = {1'b0, csa_sum[15:8], ~split, csa_sum[7:0]};
  assign add_right = {csa_major[15], csa_major[14:8], split ? carry_hi : csa_major[7], 1'b0, csa_major[6:0], carry_lo};
  assign add_total = add_left + add_right;

  logic [15:0] sum;
  logic        carry_low_byte;
  logic        carry_full;

  assign sum = {add_total[16:9], add_total[7:0]};
  assign carry_low_byte = add_total[8] | csa_major[7];
  assign carry_full = add_total[17];

  // overflow of the high byte or whole word
  logic high_sign_x;
  logic high_overflow;

  assign high_sign_x = acc[15];

  always_comb begin
    if (sat_signed) begin
      high_overflow = (high_sign_x == high_sign_y) && (sum[15] != high_sign_x);
    end else begin
      high_overflow = sat_floor ? !carry_full : carry_full;
    end
    high_overflow = high_overflow & sat;
  end

  // overflow of the low byte in split mode
  logic low_overflow;

  always_comb begin
    if (sat_signed) begin
      low_overflow = (acc[7] == low_sign_y) && (sum[7] != acc[7]);
    end else begin
      low_overflow = sat_floor ? !carry_low_byte : carry_low_byte;
    end
    low_overflow = low_overflow & sat & split;
  end

  // clamp values
  logic [7:0]  high_clamp;
  logic [7:0]  low_clamp;
  logic [15:0] saturated;

  always_comb begin
    if (sat_signed) begin
      high_clamp = high_sign_x ? 8'h80 : 8'h7F;
    end else begin
      high_clamp = sat_floor ? 8'h00 : 8'hFF;
    end

    if (split) begin
      if (sat_signed) begin
        low_clamp = acc[7] ? 8'h80 : 8'h7F;
      end else begin
        low_clamp = sat_floor ? 8'h00 : 8'hFF;
      end
    end else begin
      if (sat_signed) begin
        low_clamp = high_sign_x ? 8'h00 : 8'hFF;
      end else begin
        low_clamp = sat_floor ? 8'h00 : 8'hFF;
      end
    end

    saturated[15:8] = high_overflow ? high_clamp : sum[15:8];
    saturated[7:0] = (high_overflow && !split) || low_overflow ? low_clamp : sum[7:0];
  end

  // stage 2 registers: the result and the accumulator
  always_ff @(posedge clk_stage2) begin
    result <= saturated;
    carry <= carry_full;
  end

endmodule
