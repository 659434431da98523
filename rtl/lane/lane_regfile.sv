// Four register banks of four 64-bit slices each, with a write port per slice
module lane_regfile (
  input  logic             clk,
  input  logic [3:0]       rd_en,
  input  logic [3:0][5:0]  rd_addr,
  output logic [3:0][255:0] rd_data,
  input  logic [3:0][3:0]      wr_en,
  input  logic [3:0][3:0][5:0] wr_addr,
  input  logic [3:0][7:0]  wr_word,
  input  logic [3:0][255:0] wr_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      lane_rf_ram #(
        .SLICE(slice)
      ) u_ram (
        .clk(clk),
        .rd_en(rd_en[bank]),
        .rd_addr(rd_addr[bank]),
        .rd_data(rd_data[bank][64*slice +: 64]),
        .wr_en(wr_en[bank][slice]),
        .wr_addr(wr_addr[bank][slice]),
        .wr_word(wr_word[bank]),
        .wr_data(wr_data[bank][64*slice +: 64])
      );
    end
  end

endmodule
