// The lane partition holds the register banks, the operand slots, the
// arrays, the write merge, the reduction partial and the store port. Every
// input is registered at the pins and every output leaves from a register.
module valu_lane
  import valu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic [3*LANE_ARRAYS-1:0] iss_rd_en,
  input  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_a,
  input  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_b,
  input  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_d,
  input  logic [LANE_ARRAYS-1:0]   iss_fire,
  input  logic [3*LANE_ARRAYS-1:0] iss_op,
  input  logic [LANE_ARRAYS-1:0]   iss_high,
  input  logic [2*LANE_ARRAYS-1:0] iss_ew,
  input  logic [LANE_ARRAYS-1:0]   iss_signed,
  input  logic [LANE_ARRAYS-1:0]   iss_sat,
  input  logic [2*LANE_ARRAYS-1:0] iss_redkind,
  input  logic [LANE_ARRAYS-1:0]   iss_chain,
  input  logic [3*LANE_ARRAYS-1:0] iss_sub,
  input  logic [8*LANE_ARRAYS-1:0] iss_wr_reg,
  input  logic [5*LANE_ARRAYS-1:0] iss_cq,
  input  logic                     iss_st_valid,
  input  logic [7:0]               iss_st_reg,

  input  logic         ldw_valid,
  input  logic [7:0]   ldw_reg,
  input  logic         ldw_half,
  input  logic [4:0]   ldw_cq,
  input  logic [127:0] ldw_data,

  output logic         std_valid,
  output logic [127:0] std_data,
  output logic         rdp_valid,
  output logic [63:0]  rdp_data,
  output logic [2:0]   wbk_valid,
  output logic [23:0]  wbk_reg,
  output logic [14:0]  wbk_cq,

  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst_n;

  assign rst_n = core_rst_n;

  // We stitch the chains after placement, so the RTL leaves them open.
  assign scan_out = '0;

  logic [3:0]        bank_rd_en;
  logic [3:0][5:0]   bank_rd_addr;
  logic [3:0][255:0] bank_rd_data;
  logic [3:0][255:0] bank_read;
  logic [3:0][3:0]      bank_wr_en;
  logic [3:0][3:0][5:0] bank_wr_addr;
  logic [3:0][7:0]   bank_wr_word;
  logic [3:0][255:0] bank_wr_data;

  logic [3:0]                       array_wr_en;
  logic [3:0][5:0]                  array_wr_addr;
  logic [3:0][7:0]                  array_wr_word;
  logic [3:0][7:0][LANE_ARRAYS-1:0] array_wr_from;

  logic       store_capture;
  logic [1:0] store_bank;

  logic         load_valid;
  logic [7:0]   load_reg;
  logic         load_half;
  logic [4:0]   load_cq;
  logic [127:0] load_data;
  logic [3:0]      load_valid_slice;
  logic [3:0][1:0] load_bank_slice;
  logic [3:0]      load_half_slice;

  logic [LANE_ARRAYS-1:0][255:0] opnd_a;
  logic [LANE_ARRAYS-1:0][255:0] opnd_b;
  logic [LANE_ARRAYS-1:0][255:0] opnd_d;
  logic [LANE_ARRAYS-1:0]        start_valid;
  logic [LANE_ARRAYS-1:0][2:0]   start_op;
  logic [LANE_ARRAYS-1:0]        start_high;
  logic [LANE_ARRAYS-1:0][1:0]   start_ew;
  logic [LANE_ARRAYS-1:0]        start_signed;
  logic [LANE_ARRAYS-1:0]        start_sat;
  logic [LANE_ARRAYS-1:0][1:0]   start_redkind;
  logic [LANE_ARRAYS-1:0]        start_chain;
  logic [LANE_ARRAYS-1:0][2:0]   start_sub;
  logic [LANE_ARRAYS-1:0][7:0]   start_reg;
  logic [LANE_ARRAYS-1:0][4:0]   start_cq;

  logic [LANE_ARRAYS-1:0]        res_valid;
  logic [LANE_ARRAYS-1:0][7:0]   res_reg;
  logic [LANE_ARRAYS-1:0][4:0]   res_cq;
  logic [LANE_ARRAYS-1:0][7:0]   res_wen;
  logic [LANE_ARRAYS-1:0][255:0] res_data;

  logic       reduce_next;
  logic [1:0] reduce_next_ew;
  logic       reduce_next_signed;
  logic [1:0] reduce_next_kind;

  lane_issue u_issue (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .iss_rd_en(iss_rd_en),
    .iss_rd_reg_a(iss_rd_reg_a),
    .iss_rd_reg_b(iss_rd_reg_b),
    .iss_rd_reg_d(iss_rd_reg_d),
    .iss_fire(iss_fire),
    .iss_op(iss_op),
    .iss_high(iss_high),
    .iss_ew(iss_ew),
    .iss_signed(iss_signed),
    .iss_sat(iss_sat),
    .iss_redkind(iss_redkind),
    .iss_chain(iss_chain),
    .iss_sub(iss_sub),
    .iss_wr_reg(iss_wr_reg),
    .iss_cq(iss_cq),
    .iss_st_valid(iss_st_valid),
    .iss_st_reg(iss_st_reg),
    .ldw_valid(ldw_valid),
    .ldw_reg(ldw_reg),
    .ldw_half(ldw_half),
    .ldw_cq(ldw_cq),
    .ldw_data(ldw_data),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .bank_read(bank_read),
    .array_wr_en(array_wr_en),
    .array_wr_addr(array_wr_addr),
    .array_wr_word(array_wr_word),
    .array_wr_from(array_wr_from),
    .res_valid(res_valid),
    .res_data(res_data),
    .store_capture(store_capture),
    .store_bank(store_bank),
    .load_valid(load_valid),
    .load_reg(load_reg),
    .load_half(load_half),
    .load_cq(load_cq),
    .load_data(load_data),
    .load_valid_slice(load_valid_slice),
    .load_bank_slice(load_bank_slice),
    .load_half_slice(load_half_slice),
    .opnd_a(opnd_a),
    .opnd_b(opnd_b),
    .opnd_d(opnd_d),
    .start_valid(start_valid),
    .start_op(start_op),
    .start_high(start_high),
    .start_ew(start_ew),
    .start_signed(start_signed),
    .start_sat(start_sat),
    .start_redkind(start_redkind),
    .start_chain(start_chain),
    .start_sub(start_sub),
    .start_reg(start_reg),
    .start_cq(start_cq),
    .reduce_next(reduce_next),
    .reduce_next_ew(reduce_next_ew),
    .reduce_next_signed(reduce_next_signed),
    .reduce_next_kind(reduce_next_kind)
  );

  lane_regfile u_regfile (
    .clk(core_clk),
    .rd_en(bank_rd_en),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data),
    .wr_en(bank_wr_en),
    .wr_addr(bank_wr_addr),
    .wr_word(bank_wr_word),
    .wr_data(bank_wr_data)
  );

  for (genvar a = 0; a < LANE_ARRAYS; a++) begin : gen_array
    lane_array u_array (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .opnd_a(opnd_a[a]),
      .opnd_b(opnd_b[a]),
      .opnd_d(opnd_d[a]),
      .start_valid(start_valid[a]),
      .start_op(start_op[a]),
      .start_high(start_high[a]),
      .start_ew(start_ew[a]),
      .start_signed(start_signed[a]),
      .start_sat(start_sat[a]),
      .start_chain(start_chain[a]),
      .start_sub(start_sub[a]),
      .start_reg(start_reg[a]),
      .start_cq(start_cq[a]),
      .res_valid(res_valid[a]),
      .res_reg(res_reg[a]),
      .res_cq(res_cq[a]),
      .res_wen(res_wen[a]),
      .res_data(res_data[a])
    );
  end

  lane_writeback u_writeback (
    .clk(core_clk),
    .rst_n(rst_n),
    .start_valid(start_valid),
    .start_op(start_op),
    .start_ew(start_ew),
    .start_sub(start_sub),
    .start_reg(start_reg),
    .res_valid(res_valid),
    .res_reg(res_reg),
    .res_cq(res_cq),
    .res_wen(res_wen),
    .res_data(res_data),
    .load_valid(load_valid),
    .load_reg(load_reg),
    .load_half(load_half),
    .load_cq(load_cq),
    .load_data(load_data),
    .load_valid_slice(load_valid_slice),
    .load_bank_slice(load_bank_slice),
    .load_half_slice(load_half_slice),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_word(bank_wr_word),
    .bank_wr_data(bank_wr_data),
    .array_wr_en(array_wr_en),
    .array_wr_addr(array_wr_addr),
    .array_wr_word(array_wr_word),
    .array_wr_from(array_wr_from),
    .wbk_valid(wbk_valid),
    .wbk_reg(wbk_reg),
    .wbk_cq(wbk_cq)
  );

  lane_reduce u_reduce (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .opnd_a(opnd_a[0]),
    .reduce_next(reduce_next),
    .reduce_next_ew(reduce_next_ew),
    .reduce_next_signed(reduce_next_signed),
    .reduce_next_kind(reduce_next_kind),
    .rdp_valid(rdp_valid),
    .rdp_data(rdp_data)
  );

  lane_port u_port (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .store_capture(store_capture),
    .store_bank(store_bank),
    .bank_read(bank_read),
    .std_valid(std_valid),
    .std_data(std_data)
  );

endmodule
