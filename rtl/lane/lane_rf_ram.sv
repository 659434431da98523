// One 64-bit slice of a register bank
module lane_rf_ram #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [7:0]  wr_word,
  input  logic [63:0] wr_data
);

  logic [63:0] wr_mask;

  // the slice holds words 2*SLICE and 2*SLICE+1
  assign wr_mask = {{32{wr_word[2*SLICE+1]}}, {32{wr_word[2*SLICE]}}};

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wclk(clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask)
  );

endmodule
