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

  // The handshake gates get synchronizers of their own. The main ones drive
  // every synchronous reset of their domain through a deep buffer tree, which
  // is too slow to sit in front of an output port.
  logic core_gate_n;
  logic mem_gate_n;

  valu_reset_sync u_core_gate_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_gate_n)
  );

  valu_reset_sync u_mem_gate_sync (
    .clk(mem_clk),
    .rst_n_in(mem_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(mem_gate_n)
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
  // that clears their registers, so no port takes a transfer in reset. The
  // gate takes the synchronizer output, which falls with the port, so that
  // no reset port has a path to an output port. A core reset reaches
  // ld_ready and st_valid through core_in_reset.
  logic op_ready_q;
  logic cmp_valid_q;
  logic red_valid_q;
  logic ld_ready_q;
  logic st_valid_q;

  assign op_ready = op_ready_q & core_gate_n;
  assign cmp_valid = cmp_valid_q & core_gate_n;
  assign red_valid = red_valid_q & core_gate_n;
  assign ld_ready = ld_ready_q & mem_gate_n;
  assign st_valid = st_valid_q & mem_gate_n;

  // dispatch
  logic       take;
  logic       d_valid;
  logic       d_restart;
  logic       d_restart_aged;
  logic       d_restart_stale;
  logic [1:0] d_thread;
  logic       d_single;
  logic       d_multi;
  logic       d_red;
  logic       d_load;
  logic       d_store;
  logic       d_illegal;
  logic [3:1] d_overlap;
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
  logic [63:0] d_va_hot;
  logic [63:0] d_vd_hot;
  logic [255:0] d_rest_mask;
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
    .mem_in_reset(mem_in_reset),
    .d_valid(d_valid),
    .d_restart(d_restart),
    .d_restart_aged(d_restart_aged),
    .d_restart_stale(d_restart_stale),
    .d_thread(d_thread),
    .d_single(d_single),
    .d_multi(d_multi),
    .d_red(d_red),
    .d_load(d_load),
    .d_store(d_store),
    .d_illegal(d_illegal),
    .d_overlap(d_overlap),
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
    .d_va_hot(d_va_hot),
    .d_vd_hot(d_vd_hot),
    .d_rest_mask(d_rest_mask),
    .d_tag(d_tag),
    .d_group(d_group),
    .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel)
  );

  // sequencer
  logic        load_start;
  logic        store_start;
  logic        load_empty;
  logic        store_empty;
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
    .d_restart_aged(d_restart_aged),
    .d_restart_stale(d_restart_stale),
    .d_thread(d_thread),
    .d_single(d_single),
    .d_multi(d_multi),
    .d_red(d_red),
    .d_load(d_load),
    .d_store(d_store),
    .d_illegal(d_illegal),
    .d_overlap(d_overlap),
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
    .d_va_hot(d_va_hot),
    .d_vd_hot(d_vd_hot),
    .d_rest_mask(d_rest_mask),
    .d_tag(d_tag),
    .d_group(d_group),
    .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel),
    .take(take),
    .mem_in_reset(mem_in_reset),
    .buffers_empty(load_empty & store_empty),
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
    .lines_ready(lines_ready),
    .empty(load_empty)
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
    .empty(store_empty),
    .mem_clk(mem_clk),
    .mem_rst_n(mem_reset_n),
    .core_in_reset(core_in_reset),
    .st_valid(st_valid_q),
    .st_data(st_data),
    .st_ready(st_ready)
  );

  // Spine register, one copy per lane. Fields that both arrays share, the
  // thread among them, are registered once and fanned out at the pins.
  logic [3:0]   lane_rst_n;
  logic [5:0]   spine_rd_en [LANES];
  logic [1:0]   spine_fire [LANES];
  logic         spine_st_read [LANES];
  logic         spine_ldw_valid [LANES];
  logic [1:0]   spine_thread [LANES];
  logic [11:0]  spine_rd_reg_a [LANES];
  logic [11:0]  spine_rd_reg_b [LANES];
  logic [11:0]  spine_rd_reg_d [LANES];
  logic [1:0]   spine_chain [LANES];
  logic [2:0]   spine_op [LANES];
  logic         spine_high [LANES];
  logic [1:0]   spine_ew [LANES];
  logic         spine_signed [LANES];
  logic         spine_sat [LANES];
  logic [1:0]   spine_redkind [LANES];
  logic [1:0]   spine_part [LANES];
  logic         spine_multi [LANES];
  logic [4:0]   spine_cq [LANES];
  logic [5:0]   spine_st_reg [LANES];
  logic [7:0]   spine_ldw_reg [LANES];
  logic         spine_ldw_half [LANES];
  logic [4:0]   spine_ldw_cq [LANES];

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_rst_n[l] <= core_reset_n;
      if (!core_reset_n) begin
        spine_rd_en[l] <= '0;
        spine_fire[l] <= '0;
        spine_st_read[l] <= 1'b0;
        spine_ldw_valid[l] <= 1'b0;
      end else begin
        spine_rd_en[l] <= iss_rd_en;
        spine_fire[l] <= iss_fire;
        spine_st_read[l] <= iss_st_valid;
        spine_ldw_valid[l] <= ld_stage_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      spine_thread[l] <= iss_thread;
      spine_rd_reg_a[l] <= iss_rd_reg_a;
      spine_rd_reg_b[l] <= iss_rd_reg_b;
      spine_rd_reg_d[l] <= iss_rd_reg_d;
      spine_chain[l] <= iss_chain;
      spine_op[l] <= iss_op;
      spine_high[l] <= iss_high;
      spine_ew[l] <= iss_ew;
      spine_signed[l] <= iss_signed;
      spine_sat[l] <= iss_sat;
      spine_redkind[l] <= iss_redkind;
      spine_part[l] <= iss_part;
      spine_multi[l] <= iss_multi;
      spine_cq[l] <= iss_cq;
      spine_st_reg[l] <= iss_st_reg;
      spine_ldw_reg[l] <= ld_stage_reg;
      spine_ldw_half[l] <= ld_stage_half;
      spine_ldw_cq[l] <= ld_stage_cq;
    end
  end

  // lanes
  logic [2:0]   lane_wbk_valid [LANES];
  logic [23:0]  lane_wbk_reg [LANES];
  logic [14:0]  lane_wbk_cq [LANES];
  logic [3:0]   lane_rdp_valid;
  logic [255:0] lane_rdp_data;
  logic [7:0]   lane_scan_out [LANES];

  valu_lane u_lane_0 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[0]),
    .iss_rd_en(spine_rd_en[0]),
    .iss_rd_reg_a({spine_thread[0], spine_rd_reg_a[0][11:6], spine_thread[0], spine_rd_reg_a[0][5:0]}),
    .iss_rd_reg_b({spine_thread[0], spine_rd_reg_b[0][11:6], spine_thread[0], spine_rd_reg_b[0][5:0]}),
    .iss_rd_reg_d({spine_thread[0], spine_rd_reg_d[0][11:6], spine_thread[0], spine_rd_reg_d[0][5:0]}),
    .iss_fire(spine_fire[0]),
    .iss_op({spine_op[0], spine_op[0]}),
    .iss_high({spine_high[0], spine_high[0]}),
    .iss_ew({spine_ew[0], spine_ew[0]}),
    .iss_signed({spine_signed[0], spine_signed[0]}),
    .iss_sat({spine_sat[0], spine_sat[0]}),
    .iss_redkind({spine_redkind[0], spine_redkind[0]}),
    .iss_chain(spine_chain[0]),
    .iss_sub({spine_part[0], spine_multi[0], spine_part[0], 1'b0}),
    .iss_wr_reg({spine_thread[0], spine_rd_reg_d[0][11:6], spine_thread[0], spine_rd_reg_d[0][5:0]}),
    .iss_cq({spine_cq[0], spine_cq[0]}),
    .iss_st_valid(spine_st_read[0]),
    .iss_st_reg({spine_thread[0], spine_st_reg[0]}),
    .ldw_valid(spine_ldw_valid[0]),
    .ldw_reg(spine_ldw_reg[0]),
    .ldw_half(spine_ldw_half[0]),
    .ldw_cq(spine_ldw_cq[0]),
    .ldw_data(ld_line[0 +: 128]),
    .std_valid(lane_std_valid[0]),
    .std_data(lane_std_data[0 +: 128]),
    .rdp_valid(lane_rdp_valid[0]),
    .rdp_data(lane_rdp_data[0 +: 64]),
    .wbk_valid(lane_wbk_valid[0]),
    .wbk_reg(lane_wbk_reg[0]),
    .wbk_cq(lane_wbk_cq[0]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[0])
  );

  valu_lane u_lane_1 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[1]),
    .iss_rd_en(spine_rd_en[1]),
    .iss_rd_reg_a({spine_thread[1], spine_rd_reg_a[1][11:6], spine_thread[1], spine_rd_reg_a[1][5:0]}),
    .iss_rd_reg_b({spine_thread[1], spine_rd_reg_b[1][11:6], spine_thread[1], spine_rd_reg_b[1][5:0]}),
    .iss_rd_reg_d({spine_thread[1], spine_rd_reg_d[1][11:6], spine_thread[1], spine_rd_reg_d[1][5:0]}),
    .iss_fire(spine_fire[1]),
    .iss_op({spine_op[1], spine_op[1]}),
    .iss_high({spine_high[1], spine_high[1]}),
    .iss_ew({spine_ew[1], spine_ew[1]}),
    .iss_signed({spine_signed[1], spine_signed[1]}),
    .iss_sat({spine_sat[1], spine_sat[1]}),
    .iss_redkind({spine_redkind[1], spine_redkind[1]}),
    .iss_chain(spine_chain[1]),
    .iss_sub({spine_part[1], spine_multi[1], spine_part[1], 1'b0}),
    .iss_wr_reg({spine_thread[1], spine_rd_reg_d[1][11:6], spine_thread[1], spine_rd_reg_d[1][5:0]}),
    .iss_cq({spine_cq[1], spine_cq[1]}),
    .iss_st_valid(spine_st_read[1]),
    .iss_st_reg({spine_thread[1], spine_st_reg[1]}),
    .ldw_valid(spine_ldw_valid[1]),
    .ldw_reg(spine_ldw_reg[1]),
    .ldw_half(spine_ldw_half[1]),
    .ldw_cq(spine_ldw_cq[1]),
    .ldw_data(ld_line[128 +: 128]),
    .std_valid(lane_std_valid[1]),
    .std_data(lane_std_data[128 +: 128]),
    .rdp_valid(lane_rdp_valid[1]),
    .rdp_data(lane_rdp_data[64 +: 64]),
    .wbk_valid(lane_wbk_valid[1]),
    .wbk_reg(lane_wbk_reg[1]),
    .wbk_cq(lane_wbk_cq[1]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[1])
  );

  valu_lane u_lane_2 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[2]),
    .iss_rd_en(spine_rd_en[2]),
    .iss_rd_reg_a({spine_thread[2], spine_rd_reg_a[2][11:6], spine_thread[2], spine_rd_reg_a[2][5:0]}),
    .iss_rd_reg_b({spine_thread[2], spine_rd_reg_b[2][11:6], spine_thread[2], spine_rd_reg_b[2][5:0]}),
    .iss_rd_reg_d({spine_thread[2], spine_rd_reg_d[2][11:6], spine_thread[2], spine_rd_reg_d[2][5:0]}),
    .iss_fire(spine_fire[2]),
    .iss_op({spine_op[2], spine_op[2]}),
    .iss_high({spine_high[2], spine_high[2]}),
    .iss_ew({spine_ew[2], spine_ew[2]}),
    .iss_signed({spine_signed[2], spine_signed[2]}),
    .iss_sat({spine_sat[2], spine_sat[2]}),
    .iss_redkind({spine_redkind[2], spine_redkind[2]}),
    .iss_chain(spine_chain[2]),
    .iss_sub({spine_part[2], spine_multi[2], spine_part[2], 1'b0}),
    .iss_wr_reg({spine_thread[2], spine_rd_reg_d[2][11:6], spine_thread[2], spine_rd_reg_d[2][5:0]}),
    .iss_cq({spine_cq[2], spine_cq[2]}),
    .iss_st_valid(spine_st_read[2]),
    .iss_st_reg({spine_thread[2], spine_st_reg[2]}),
    .ldw_valid(spine_ldw_valid[2]),
    .ldw_reg(spine_ldw_reg[2]),
    .ldw_half(spine_ldw_half[2]),
    .ldw_cq(spine_ldw_cq[2]),
    .ldw_data(ld_line[256 +: 128]),
    .std_valid(lane_std_valid[2]),
    .std_data(lane_std_data[256 +: 128]),
    .rdp_valid(lane_rdp_valid[2]),
    .rdp_data(lane_rdp_data[128 +: 64]),
    .wbk_valid(lane_wbk_valid[2]),
    .wbk_reg(lane_wbk_reg[2]),
    .wbk_cq(lane_wbk_cq[2]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[2])
  );

  valu_lane u_lane_3 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[3]),
    .iss_rd_en(spine_rd_en[3]),
    .iss_rd_reg_a({spine_thread[3], spine_rd_reg_a[3][11:6], spine_thread[3], spine_rd_reg_a[3][5:0]}),
    .iss_rd_reg_b({spine_thread[3], spine_rd_reg_b[3][11:6], spine_thread[3], spine_rd_reg_b[3][5:0]}),
    .iss_rd_reg_d({spine_thread[3], spine_rd_reg_d[3][11:6], spine_thread[3], spine_rd_reg_d[3][5:0]}),
    .iss_fire(spine_fire[3]),
    .iss_op({spine_op[3], spine_op[3]}),
    .iss_high({spine_high[3], spine_high[3]}),
    .iss_ew({spine_ew[3], spine_ew[3]}),
    .iss_signed({spine_signed[3], spine_signed[3]}),
    .iss_sat({spine_sat[3], spine_sat[3]}),
    .iss_redkind({spine_redkind[3], spine_redkind[3]}),
    .iss_chain(spine_chain[3]),
    .iss_sub({spine_part[3], spine_multi[3], spine_part[3], 1'b0}),
    .iss_wr_reg({spine_thread[3], spine_rd_reg_d[3][11:6], spine_thread[3], spine_rd_reg_d[3][5:0]}),
    .iss_cq({spine_cq[3], spine_cq[3]}),
    .iss_st_valid(spine_st_read[3]),
    .iss_st_reg({spine_thread[3], spine_st_reg[3]}),
    .ldw_valid(spine_ldw_valid[3]),
    .ldw_reg(spine_ldw_reg[3]),
    .ldw_half(spine_ldw_half[3]),
    .ldw_cq(spine_ldw_cq[3]),
    .ldw_data(ld_line[384 +: 128]),
    .std_valid(lane_std_valid[3]),
    .std_data(lane_std_data[384 +: 128]),
    .rdp_valid(lane_rdp_valid[3]),
    .rdp_data(lane_rdp_data[192 +: 64]),
    .wbk_valid(lane_wbk_valid[3]),
    .wbk_reg(lane_wbk_reg[3]),
    .wbk_cq(lane_wbk_cq[3]),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(lane_scan_out[3])
  );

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
