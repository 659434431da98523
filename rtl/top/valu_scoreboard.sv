// Outstanding write counts of the 256 vector registers, with a busy flag each
module valu_scoreboard
  import valu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   inc_valid,
  input  logic [15:0]  inc_reg,

  input  logic [1:0]   dec_valid,
  input  logic [15:0]  dec_reg,

  output logic [255:0] busy
);

  // One-hot register select. The valid bit gates the 16-way upper half, so
  // it drives 16 gates rather than 256.
  function automatic logic [255:0] select(input logic valid, input logic [7:0] number);
    logic [15:0]  upper;
    logic [15:0]  lower;
    logic [255:0] hot;
    upper = valid ? (16'd1 << number[7:4]) : 16'd0;
    lower = 16'd1 << number[3:0];
    for (int r = 0; r < 256; r++) begin
      hot[r] = upper[r / 16] & lower[r % 16];
    end
    return hot;
  endfunction

  logic [255:0] inc_hot [2];
  logic [255:0] dec_hot [2];

  assign inc_hot[0] = select(inc_valid[0], inc_reg[7:0]);
  assign inc_hot[1] = select(inc_valid[1], inc_reg[15:8]);
  assign dec_hot[0] = select(dec_valid[0], dec_reg[7:0]);
  assign dec_hot[1] = select(dec_valid[1], dec_reg[15:8]);

  logic [4:0] count [256];

  for (genvar r = 0; r < 256; r++) begin : g_reg
    logic [1:0] up;
    logic [1:0] down;
    logic [4:0] next;

    assign up = 2'(inc_hot[0][r]) + 2'(inc_hot[1][r]);
    assign down = 2'(dec_hot[0][r]) + 2'(dec_hot[1][r]);
    assign next = count[r] + 5'(up) - 5'(down);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[r] <= '0;
        busy[r] <= 1'b0;
      end else begin
        count[r] <= next;
        busy[r] <= next != 5'd0;
      end
    end

    // counts stay within five bits
    assert property (@(posedge clk) disable iff (!rst_n)
      5'(down) <= count[r] + 5'(up));
    assert property (@(posedge clk) disable iff (!rst_n)
      6'(count[r]) + 6'(up) <= 6'd31);
  end

endmodule
