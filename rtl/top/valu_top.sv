// Grosbeak-VALU top: the spine between dispatch, the four lanes and the L2.
// Dispatch and the sequencer turn the operation stream into micro-operations
// in the issue register, which fans out to the lanes through one spine
// register per lane. Load lines, store lines, write reports and reduction
// partials pass one spine register on their way between the lanes and the
// buffers, the scoreboard, the completion queue and the reduction queue.
module valu_top
  import valu_pkg::*;
(
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,

  input  logic         op_valid,
  input  logic [63:0]  op_data,
  output logic         op_ready,

  output logic         cmp_valid,
  output logic [1:0]   cmp_thread,
  output logic [7:0]   cmp_tag,
  output logic [3:0]   cmp_status,

  output logic         red_valid,
  output logic [63:0]  red_data,
  output logic [1:0]   red_thread,
  output logic [7:0]   red_tag,
  input  logic         red_ready,

  input  logic         ld_valid,
  input  logic [511:0] ld_data,
  output logic         ld_ready,

  output logic         st_valid,
  output logic [511:0] st_data,
  input  logic         st_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets and crossings
  logic core_reset_n;
  logic mem_reset_n;
  logic mem_in_reset;
  logic core_in_reset;
  logic abort_state;
  logic load_enable;

  valu_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  valu_reset_sync u_mem_reset_sync (
    .clk(mem_clk),
    .rst_n_in(mem_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(mem_reset_n)
  );

  valu_sync #(.STAGES(2), .WIDTH(1)) u_mem_in_reset_sync (
    .clk(core_clk),
    .d(~mem_reset_n),
    .q(mem_in_reset)
  );

  valu_sync #(.STAGES(2), .WIDTH(1)) u_core_in_reset_sync (
    .clk(mem_clk),
    .d(~core_reset_n),
    .q(core_in_reset)
  );

  valu_sync #(.STAGES(2), .WIDTH(1)) u_load_enable_sync (
    .clk(mem_clk),
    .d(~abort_state),
    .q(load_enable)
  );

  // Handshakes drop as soon as a reset is asserted, before the first edge
  // that clears their registers, so no port takes a transfer in reset.
  logic op_ready_q;
  logic cmp_valid_q;
  logic red_valid_q;
  logic ld_ready_q;
  logic st_valid_q;

  assign op_ready = op_ready_q & core_rst_n;
  assign cmp_valid = cmp_valid_q & core_rst_n;
  assign red_valid = red_valid_q & core_rst_n;
  assign ld_ready = ld_ready_q & mem_rst_n & core_rst_n;
  assign st_valid = st_valid_q & mem_rst_n & core_rst_n;

  // dispatch
  logic       take;
  logic       d_valid;
  logic       d_restart;
  logic [1:0] d_thread;
  logic       d_single;
  logic       d_multi;
  logic       d_red;
  logic       d_load;
  logic       d_store;
  logic       d_illegal;
  logic       d_mac;
  logic       d_swap;
  logic [1:0] d_arr_en;
  logic [5:0] d_need;
  logic [2:0] d_aop;
  logic       d_high;
  logic [1:0] d_ew;
  logic       d_signed;
  logic       d_sat;
  logic [1:0] d_redkind;
  logic [5:0] d_va;
  logic [5:0] d_vb;
  logic [5:0] d_vd;
  logic [5:0] d_va_next;
  logic [5:0] d_vb_next;
  logic [5:0] d_vd_next;
  logic [7:0] d_tag;
  logic [1:0] d_group;
  logic [1:0] d_part_pairs;
  logic [4:0] d_wsel;

  valu_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready_q),
    .take(take),
    .d_valid(d_valid),
    .d_restart(d_restart),
    .d_thread(d_thread),
    .d_single(d_single),
    .d_multi(d_multi),
    .d_red(d_red),
    .d_load(d_load),
    .d_store(d_store),
    .d_illegal(d_illegal),
    .d_mac(d_mac),
    .d_swap(d_swap),
    .d_arr_en(d_arr_en),
    .d_need(d_need),
    .d_aop(d_aop),
    .d_high(d_high),
    .d_ew(d_ew),
    .d_signed(d_signed),
    .d_sat(d_sat),
    .d_redkind(d_redkind),
    .d_va(d_va),
    .d_vb(d_vb),
    .d_vd(d_vd),
    .d_va_next(d_va_next),
    .d_vb_next(d_vb_next),
    .d_vd_next(d_vd_next),
    .d_tag(d_tag),
    .d_group(d_group),
    .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel)
  );

  // sequencer
  logic        load_start;
  logic        store_start;
  logic        lines_ready;
  logic        store_room;
  logic        red_return;
  logic        alloc_valid;
  logic [4:0]  alloc_index;
  logic [1:0]  alloc_thread;
  logic [7:0]  alloc_tag;
  logic [3:0]  alloc_status;
  logic [6:0]  alloc_reports;
  logic [2:0]  rep_valid;
  logic [23:0] rep_reg;
  logic [14:0] rep_cq;

  logic [5:0]  iss_rd_en;
  logic [1:0]  iss_thread;
  logic [11:0] iss_rd_reg_a;
  logic [11:0] iss_rd_reg_b;
  logic [11:0] iss_rd_reg_d;
  logic [1:0]  iss_fire;
  logic [1:0]  iss_chain;
  logic [2:0]  iss_op;
  logic        iss_high;
  logic [1:0]  iss_ew;
  logic        iss_signed;
  logic        iss_sat;
  logic [1:0]  iss_redkind;
  logic [1:0]  iss_part;
  logic        iss_multi;
  logic [4:0]  iss_cq;
  logic        iss_st_valid;
  logic [5:0]  iss_st_reg;
  logic        iss_ld_valid;
  logic [5:0]  iss_ld_reg;
  logic        iss_ld_half;

  valu_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d_valid(d_valid),
    .d_restart(d_restart),
    .d_thread(d_thread),
    .d_single(d_single),
    .d_multi(d_multi),
    .d_red(d_red),
    .d_load(d_load),
    .d_store(d_store),
    .d_illegal(d_illegal),
    .d_mac(d_mac),
    .d_swap(d_swap),
    .d_arr_en(d_arr_en),
    .d_need(d_need),
    .d_aop(d_aop),
    .d_high(d_high),
    .d_ew(d_ew),
    .d_signed(d_signed),
    .d_sat(d_sat),
    .d_redkind(d_redkind),
    .d_va(d_va),
    .d_vb(d_vb),
    .d_vd(d_vd),
    .d_va_next(d_va_next),
    .d_vb_next(d_vb_next),
    .d_vd_next(d_vd_next),
    .d_tag(d_tag),
    .d_group(d_group),
    .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel),
    .take(take),
    .mem_in_reset(mem_in_reset),
    .lines_ready(lines_ready),
    .store_room(store_room),
    .red_return(red_return),
    .load_start(load_start),
    .store_start(store_start),
    .abort_state(abort_state),
    .retired(cmp_valid_q),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_thread(alloc_thread),
    .alloc_tag(alloc_tag),
    .alloc_status(alloc_status),
    .alloc_reports(alloc_reports),
    .rep_valid(rep_valid),
    .rep_reg(rep_reg),
    .iss_rd_en(iss_rd_en),
    .iss_thread(iss_thread),
    .iss_rd_reg_a(iss_rd_reg_a),
    .iss_rd_reg_b(iss_rd_reg_b),
    .iss_rd_reg_d(iss_rd_reg_d),
    .iss_fire(iss_fire),
    .iss_chain(iss_chain),
    .iss_op(iss_op),
    .iss_high(iss_high),
    .iss_ew(iss_ew),
    .iss_signed(iss_signed),
    .iss_sat(iss_sat),
    .iss_redkind(iss_redkind),
    .iss_part(iss_part),
    .iss_multi(iss_multi),
    .iss_cq(iss_cq),
    .iss_st_valid(iss_st_valid),
    .iss_st_reg(iss_st_reg),
    .iss_ld_valid(iss_ld_valid),
    .iss_ld_reg(iss_ld_reg),
    .iss_ld_half(iss_ld_half)
  );

  // load path: macro read in the issue cycle, middle spine register after it
  logic [511:0] load_line;
  logic         ld_stage_valid;
  logic [7:0]   ld_stage_reg;
  logic         ld_stage_half;
  logic [4:0]   ld_stage_cq;
  logic [511:0] ld_line;
  logic         ld_line_gated_clk;

  valu_load_buffer u_load_buffer (
    .test_enable(scan_en),
    .mem_clk(mem_clk),
    .mem_rst_n(mem_reset_n),
    .core_in_reset(core_in_reset),
    .load_enable(load_enable),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_ready(ld_ready_q),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .mem_in_reset(mem_in_reset),
    .load_start(load_start),
    .read_valid(iss_ld_valid),
    .read_half(iss_ld_half),
    .read_data(load_line),
    .lines_ready(lines_ready)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ld_stage_valid <= 1'b0;
    end else begin
      ld_stage_valid <= iss_ld_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ld_stage_reg <= {iss_thread, iss_ld_reg};
    ld_stage_half <= iss_ld_half;
    ld_stage_cq <= iss_cq;
  end

  valu_clock_gate u_ld_line_gate (
    .clk(core_clk),
    .enable(ld_stage_valid),
    .test_enable(scan_en),
    .gated_clk(ld_line_gated_clk)
  );

  always_ff @(posedge ld_line_gated_clk) begin
    ld_line <= load_line;
  end

  // store path: each line is written five and six cycles after the store read
  logic [7:1]   st_delay_valid;
  logic [4:0]   st_delay_cq [7:1];
  logic [511:0] std_line;
  logic         std_line_gated_clk;
  logic         st_line_valid;
  logic [4:0]   st_line_cq;
  logic [3:0]   lane_std_valid;
  logic [511:0] lane_std_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      st_delay_valid <= '0;
    end else begin
      st_delay_valid <= {st_delay_valid[6:1], iss_st_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    st_delay_cq[1] <= alloc_index;
    for (int i = 2; i <= 7; i++) begin
      st_delay_cq[i] <= st_delay_cq[i-1];
    end
  end

  assign st_line_valid = st_delay_valid[6] | st_delay_valid[7];
  assign st_line_cq = st_delay_valid[6] ? st_delay_cq[6] : st_delay_cq[7];

  valu_clock_gate u_std_line_gate (
    .clk(core_clk),
    .enable(lane_std_valid[0]),
    .test_enable(scan_en),
    .gated_clk(std_line_gated_clk)
  );

  always_ff @(posedge std_line_gated_clk) begin
    std_line <= lane_std_data;
  end

  valu_store_buffer u_store_buffer (
    .test_enable(scan_en),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .mem_in_reset(mem_in_reset),
    .store_start(store_start),
    .line_valid(st_line_valid),
    .line_data(std_line),
    .room(store_room),
    .mem_clk(mem_clk),
    .mem_rst_n(mem_reset_n),
    .core_in_reset(core_in_reset),
    .st_valid(st_valid_q),
    .st_data(st_data),
    .st_ready(st_ready)
  );

  // lanes
  logic [3:0]   lane_rst_n;
  logic [2:0]   lane_wbk_valid [4];
  logic [23:0]  lane_wbk_reg [4];
  logic [14:0]  lane_wbk_cq [4];
  logic [3:0]   lane_rdp_valid;
  logic [255:0] lane_rdp_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0]  rd_en;
    logic [1:0]  thread;
    logic [11:0] rd_reg_a;
    logic [11:0] rd_reg_b;
    logic [11:0] rd_reg_d;
    logic [1:0]  fire;
    logic [1:0]  chain;
    logic [2:0]  op;
    logic        high;
    logic [1:0]  ew;
    logic        is_signed;
    logic        sat;
    logic [1:0]  redkind;
    logic [1:0]  part;
    logic        multi;
    logic [4:0]  cq;
    logic        st_read;
    logic [5:0]  st_reg;
    logic        ldw_valid;
    logic [7:0]  ldw_reg;
    logic        ldw_half;
    logic [4:0]  ldw_cq;
    logic [7:0]  unused_scan;

    // Spine register, one copy per lane. Fields that both arrays share, the
    // thread among them, are registered once and fanned out at the pins.
    always_ff @(posedge core_clk) begin
      lane_rst_n[l] <= core_reset_n;
      if (!core_reset_n) begin
        rd_en <= '0;
        fire <= '0;
        st_read <= 1'b0;
        ldw_valid <= 1'b0;
      end else begin
        rd_en <= iss_rd_en;
        fire <= iss_fire;
        st_read <= iss_st_valid;
        ldw_valid <= ld_stage_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      thread <= iss_thread;
      rd_reg_a <= iss_rd_reg_a;
      rd_reg_b <= iss_rd_reg_b;
      rd_reg_d <= iss_rd_reg_d;
      chain <= iss_chain;
      op <= iss_op;
      high <= iss_high;
      ew <= iss_ew;
      is_signed <= iss_signed;
      sat <= iss_sat;
      redkind <= iss_redkind;
      part <= iss_part;
      multi <= iss_multi;
      cq <= iss_cq;
      st_reg <= iss_st_reg;
      ldw_reg <= ld_stage_reg;
      ldw_half <= ld_stage_half;
      ldw_cq <= ld_stage_cq;
    end

    valu_lane u_lane (
      .core_clk(core_clk),
      .core_rst_n(lane_rst_n[l]),
      .iss_rd_en(rd_en),
      .iss_rd_reg_a({thread, rd_reg_a[11:6], thread, rd_reg_a[5:0]}),
      .iss_rd_reg_b({thread, rd_reg_b[11:6], thread, rd_reg_b[5:0]}),
      .iss_rd_reg_d({thread, rd_reg_d[11:6], thread, rd_reg_d[5:0]}),
      .iss_fire(fire),
      .iss_op({op, op}),
      .iss_high({high, high}),
      .iss_ew({ew, ew}),
      .iss_signed({is_signed, is_signed}),
      .iss_sat({sat, sat}),
      .iss_redkind({redkind, redkind}),
      .iss_chain(chain),
      .iss_sub({part, multi, part, 1'b0}),
      .iss_wr_reg({thread, rd_reg_d[11:6], thread, rd_reg_d[5:0]}),
      .iss_cq({cq, cq}),
      .iss_st_valid(st_read),
      .iss_st_reg({thread, st_reg}),
      .ldw_valid(ldw_valid),
      .ldw_reg(ldw_reg),
      .ldw_half(ldw_half),
      .ldw_cq(ldw_cq),
      .ldw_data(ld_line[128*l +: 128]),
      .std_valid(lane_std_valid[l]),
      .std_data(lane_std_data[128*l +: 128]),
      .rdp_valid(lane_rdp_valid[l]),
      .rdp_data(lane_rdp_data[64*l +: 64]),
      .wbk_valid(lane_wbk_valid[l]),
      .wbk_reg(lane_wbk_reg[l]),
      .wbk_cq(lane_wbk_cq[l]),
      .scan_en(scan_en),
      .scan_in(8'd0),
      .scan_out(unused_scan)
    );
  end

  // write reports, taken when all four lanes report
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rep_valid <= '0;
    end else begin
      rep_valid <= lane_wbk_valid[0] & lane_wbk_valid[1] & lane_wbk_valid[2] & lane_wbk_valid[3];
    end
  end

  always_ff @(posedge core_clk) begin
    rep_reg <= lane_wbk_reg[0];
    rep_cq <= lane_wbk_cq[0];
  end

  // reductions
  logic       red_issue;
  logic       red_report_valid;
  logic [4:0] red_report_cq;

  assign red_issue = iss_fire[0] & (iss_op == AOP_RED);

  valu_reduce u_reduce (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .issue(red_issue),
    .issue_thread(iss_thread),
    .issue_tag(alloc_tag),
    .issue_kind(iss_redkind),
    .issue_signed(iss_signed),
    .issue_cq(iss_cq),
    .rdp_valid(lane_rdp_valid),
    .rdp_data(lane_rdp_data),
    .report_valid(red_report_valid),
    .report_cq(red_report_cq),
    .credit_return(red_return),
    .red_valid(red_valid_q),
    .red_data(red_data),
    .red_thread(red_thread),
    .red_tag(red_tag),
    .red_ready(red_ready)
  );

  // completion queue
  valu_completion u_completion (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .alloc_thread(alloc_thread),
    .alloc_tag(alloc_tag),
    .alloc_status(alloc_status),
    .alloc_reports(alloc_reports),
    .rep_valid({red_report_valid, st_line_valid, rep_valid}),
    .rep_cq({red_report_cq, st_line_cq, rep_cq}),
    .cmp_valid(cmp_valid_q),
    .cmp_thread(cmp_thread),
    .cmp_tag(cmp_tag),
    .cmp_status(cmp_status)
  );

  // lanes run in lockstep
  for (genvar l = 1; l < LANES; l++) begin : g_lockstep
    for (genvar k = 0; k < 3; k++) begin : g_writer
      assert property (@(posedge core_clk) disable iff (!core_reset_n)
        lane_wbk_valid[l][k] == lane_wbk_valid[0][k]);
      assert property (@(posedge core_clk) disable iff (!core_reset_n)
        lane_wbk_valid[0][k] |-> ((lane_wbk_reg[l][8*k +: 8] == lane_wbk_reg[0][8*k +: 8])
                                  && (lane_wbk_cq[l][5*k +: 5] == lane_wbk_cq[0][5*k +: 5])));
    end
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
      lane_std_valid[l] == lane_std_valid[0]);
  end

  // store lines arrive exactly when the store reads predict
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    (st_delay_valid[5] | st_delay_valid[6]) == lane_std_valid[0]);

endmodule
