// Stage 3 carry-save tree for the 32 x 32 multiply and the FP32 significand
// multiply. Byte products that do not overlap share a row, so sixteen products
// fit in eight rows. A signed byte product has its top bit inverted and a
// constant row makes up for it, which avoids sign extension across a row.
module lane_array_tree (
  input  logic [255:0] products,
  input  logic         signed_mode,
  input  logic         fp32,
  output logic [63:0]  sum,
  output logic [63:0]  carry
);

  // correction for the seven signed products (i = 3 or j = 3)
  function automatic logic [63:0] signed_correction();
    logic [63:0] total;
    total = 64'd0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == 3 || j == 3) begin
          total = total - (64'd1 << (8 * (i + j) + 15));
        end
      end
    end
    return total;
  endfunction

  localparam logic [63:0] CORRECTION = signed_correction();

  // products in grid order, a byte i by b byte j at 4i + j
  logic [15:0] grid [16];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (fp32) begin
          grid[4 * i + j] = (i < 3 && j < 3) ? products[16 * (3 * i + j) +: 16] : 16'd0;
        end else begin
          grid[4 * i + j] = products[16 * (4 * i + j) +: 16];
          if (signed_mode && (i == 3 || j == 3)) begin
            grid[4 * i + j][15] = !products[16 * (4 * i + j) + 15];
          end
        end
      end
    end
  end

  // rows
  logic [63:0] rows [9];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rows[2 * i] = {32'd0, grid[4 * i + 2], grid[4 * i]} << (8 * i);
      rows[2 * i + 1] = {32'd0, grid[4 * i + 3], grid[4 * i + 1]} << (8 * i + 8);
    end
    rows[8] = (signed_mode && !fp32) ? CORRECTION : 64'd0;
  end

  // 9 rows to 2
  function automatic logic [127:0] compress(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    logic [63:0] s;
    logic [63:0] c;
    s = x ^ y ^ z;
    c = ((x & y) | (x & z) | (y & z)) << 1;
    return {c, s};
  endfunction

  logic [63:0] l1 [6];
  logic [63:0] l2 [4];
  logic [63:0] l3 [3];

  always_comb begin
    {l1[1], l1[0]} = compress(rows[0], rows[1], rows[2]);
    {l1[3], l1[2]} = compress(rows[3], rows[4], rows[5]);
    {l1[5], l1[4]} = compress(rows[6], rows[7], rows[8]);
    {l2[1], l2[0]} = compress(l1[0], l1[1], l1[2]);
    {l2[3], l2[2]} = compress(l1[3], l1[4], l1[5]);
    {l3[1], l3[0]} = compress(l2[0], l2[1], l2[2]);
    l3[2] = l2[3];
    {carry, sum} = compress(l3[0], l3[1], l3[2]);
  end

endmodule
