// One stage of the carry ripple for 32- and 64-bit adds. Every cell adds the
// carry that the cell below it produced in the previous stage, so a carry
// crosses one cell boundary per cycle. When the element is complete in this
// stage it is also saturated.
module lane_array_carry (
  input  logic [255:0] data_in,
  input  logic [15:0]  pending_in,
  input  logic [15:0]  total_in,
  input  logic [15:0]  sign_x,
  input  logic [15:0]  sign_y,
  input  logic         quad,
  input  logic         sat,
  input  logic         sat_signed,
  input  logic         sat_floor,
  output logic [255:0] data_out,
  output logic [15:0]  pending_out,
  output logic [15:0]  total_out
);

  logic [255:0] stepped;
  logic [15:0]  overflow;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic first;
      logic carry_in;
      logic [16:0] incremented;

      first = quad ? (c % 4 == 0) : (c % 2 == 0);
      carry_in = first ? 1'b0 : pending_in[(c + 15) % 16];
      incremented = {1'b0, data_in[16 * c +: 16]} + {16'd0, carry_in};
      stepped[16 * c +: 16] = incremented[15:0];
      pending_out[c] = incremented[16];
      total_out[c] = total_in[c] | incremented[16];

      // overflow as seen if this cell is the top of its element
      if (sat_signed) begin
        overflow[c] = (sign_x[c] == sign_y[c]) && (incremented[15] != sign_x[c]);
      end else begin
        overflow[c] = sat_floor ? !total_out[c] : total_out[c];
      end
    end
  end

  // saturation of whole elements
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      int top;
      logic negative;

      top = quad ? (c | 3) : (c | 1);
      negative = sat_signed ? sign_x[top] : sat_floor;
      data_out[16 * c +: 16] = stepped[16 * c +: 16];
      if (sat && overflow[top]) begin
        if (sat_signed) begin
          data_out[16 * c +: 16] = (c == top) ? (negative ? 16'h8000 : 16'h7FFF) : (negative ? 16'h0000 : 16'hFFFF);
        end else begin
          data_out[16 * c +: 16] = negative ? 16'h0000 : 16'hFFFF;
        end
      end
    end
  end

endmodule
