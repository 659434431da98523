`timescale 1ps/1ps

// Issue checks on dispatch, sequencer and completion queue. The lanes are
// replaced by a model that returns each write report W + 2 cycles after the
// issue register, as the spine does, and that checks every bank read and
// write against the writes scheduled before it. Directed cases pin the issue
// distances of dependent operations, then a random run looks for hazards.
module valu_seq_issue_tb;
  import valu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #370 clk = ~clk;

  int cyc = 0;
  int errors = 0;

  // stimulus
  logic        op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic        op_ready;

  logic       mem_in_reset = 1'b0;
  logic       buffers_empty = 1'b1;
  logic       lines_ready = 1'b0;
  logic       store_room = 1'b1;
  logic       red_return = 1'b0;

  // dispatch to sequencer
  logic       take;
  logic       d_valid, d_restart, d_single, d_multi, d_red, d_load, d_store, d_illegal, d_mac;
  logic       d_swap;
  logic [1:0] d_arr_en;
  logic [5:0] d_need;
  logic       d_high, d_signed, d_sat;
  logic [1:0] d_thread, d_ew, d_redkind, d_group, d_part_pairs;
  logic [2:0] d_aop;
  logic [5:0] d_va, d_vb, d_vd, d_va_next, d_vb_next, d_vd_next;
  logic [7:0] d_tag;
  logic [63:0] d_va_hot, d_vd_hot;
  logic [3:1]  d_overlap;
  logic [255:0] d_rest_mask;
  logic [4:0] d_wsel;

  valu_dispatch u_dispatch (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .op_valid(op_valid), .op_data(op_data), .op_ready(op_ready), .take(take),
    .d_valid(d_valid), .d_restart(d_restart), .d_thread(d_thread), .d_single(d_single),
    .d_multi(d_multi), .d_red(d_red), .d_load(d_load), .d_store(d_store),
    .d_illegal(d_illegal), .d_overlap(d_overlap), .d_mac(d_mac), .d_swap(d_swap), .d_arr_en(d_arr_en), .d_need(d_need), .d_aop(d_aop), .d_high(d_high), .d_ew(d_ew),
    .d_signed(d_signed), .d_sat(d_sat), .d_redkind(d_redkind), .d_va(d_va), .d_vb(d_vb),
    .d_vd(d_vd), .d_va_next(d_va_next), .d_vb_next(d_vb_next), .d_vd_next(d_vd_next), .d_va_hot(d_va_hot), .d_vd_hot(d_vd_hot), .d_rest_mask(d_rest_mask), .d_tag(d_tag), .d_group(d_group), .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel)
  );

  logic        cmp_valid;
  logic [1:0]  cmp_thread;
  logic [7:0]  cmp_tag;
  logic [3:0]  cmp_status;
  logic        load_start, store_start, abort_state;
  logic        alloc_valid;
  logic [4:0]  alloc_index;
  logic [1:0]  alloc_thread;
  logic [7:0]  alloc_tag;
  logic [3:0]  alloc_status;
  logic [6:0]  alloc_reports;
  logic [2:0]  rep_valid = '0;
  logic [23:0] rep_reg = '0;
  logic [14:0] rep_cq = '0;
  logic        st_rep_valid = 1'b0;
  logic [4:0]  st_rep_cq = '0;
  logic        red_rep_valid = 1'b0;
  logic [4:0]  red_rep_cq = '0;

  logic [5:0]  iss_rd_en;
  logic [1:0]  iss_thread;
  logic [11:0] iss_rd_reg_a, iss_rd_reg_b, iss_rd_reg_d;
  logic [1:0]  iss_fire, iss_chain, iss_ew, iss_redkind, iss_part;
  logic [2:0]  iss_op;
  logic        iss_high, iss_signed, iss_sat, iss_multi;
  logic [4:0]  iss_cq;
  logic        iss_st_valid, iss_ld_valid, iss_ld_half;
  logic [5:0]  iss_st_reg, iss_ld_reg;

  valu_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n),
    .d_valid(d_valid), .d_restart(d_restart), .d_thread(d_thread), .d_single(d_single),
    .d_multi(d_multi), .d_red(d_red), .d_load(d_load), .d_store(d_store),
    .d_illegal(d_illegal), .d_overlap(d_overlap), .d_mac(d_mac), .d_swap(d_swap), .d_arr_en(d_arr_en), .d_need(d_need), .d_aop(d_aop), .d_high(d_high), .d_ew(d_ew),
    .d_signed(d_signed), .d_sat(d_sat), .d_redkind(d_redkind), .d_va(d_va), .d_vb(d_vb),
    .d_vd(d_vd), .d_va_next(d_va_next), .d_vb_next(d_vb_next), .d_vd_next(d_vd_next), .d_va_hot(d_va_hot), .d_vd_hot(d_vd_hot), .d_rest_mask(d_rest_mask), .d_tag(d_tag), .d_group(d_group), .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel), .take(take),
    .mem_in_reset(mem_in_reset), .buffers_empty(buffers_empty), .lines_ready(lines_ready), .store_room(store_room),
    .red_return(red_return), .load_start(load_start), .store_start(store_start),
    .abort_state(abort_state), .retired(cmp_valid), .alloc_valid(alloc_valid), .alloc_index(alloc_index),
    .alloc_thread(alloc_thread), .alloc_tag(alloc_tag), .alloc_status(alloc_status),
    .alloc_reports(alloc_reports), .rep_valid(rep_valid), .rep_reg(rep_reg),
    .iss_rd_en(iss_rd_en), .iss_thread(iss_thread), .iss_rd_reg_a(iss_rd_reg_a), .iss_rd_reg_b(iss_rd_reg_b),
    .iss_rd_reg_d(iss_rd_reg_d), .iss_fire(iss_fire), .iss_chain(iss_chain), .iss_op(iss_op),
    .iss_high(iss_high), .iss_ew(iss_ew), .iss_signed(iss_signed), .iss_sat(iss_sat),
    .iss_redkind(iss_redkind), .iss_part(iss_part), .iss_multi(iss_multi), .iss_cq(iss_cq),
    .iss_st_valid(iss_st_valid), .iss_st_reg(iss_st_reg),
    .iss_ld_valid(iss_ld_valid), .iss_ld_reg(iss_ld_reg), .iss_ld_half(iss_ld_half)
  );

  valu_completion u_completion (
    .clk(clk), .rst_n(rst_n),
    .alloc_valid(alloc_valid), .alloc_index(alloc_index), .alloc_thread(alloc_thread),
    .alloc_tag(alloc_tag), .alloc_status(alloc_status), .alloc_reports(alloc_reports),
    .rep_valid({red_rep_valid, st_rep_valid, rep_valid}),
    .rep_cq({red_rep_cq, st_rep_cq, rep_cq}),
    .cmp_valid(cmp_valid), .cmp_thread(cmp_thread), .cmp_tag(cmp_tag),
    .cmp_status(cmp_status)
  );

  // lane model: reports scheduled by cycle
  localparam int SLOTS = 64;
  logic [2:0]  sched_valid [SLOTS];
  logic [23:0] sched_reg [SLOTS];
  logic [14:0] sched_cq [SLOTS];
  logic        sched_st [SLOTS];
  logic [4:0]  sched_st_cq [SLOTS];
  logic        sched_red [SLOTS];
  logic [4:0]  sched_red_cq [SLOTS];
  logic        sched_credit [SLOTS];

  function automatic int latency(input logic [2:0] op, input logic [1:0] ew);
    case (op)
      AOP_ADD, AOP_SUB: return (ew == EW_64) ? W_ADD64 : (ew == EW_32) ? W_ADD32 : W_SHORT;
      AOP_MUL: return (ew == EW_32) ? W_MUL32 : (ew == EW_16) ? W_MUL16 : W_SHORT;
      AOP_MAC: return W_SHORT;
      default: return W_FP32;
    endcase
  endfunction

  // per-tag records
  int accept_cyc [256];
  int first_issue [256];
  int first_fire [256];
  int last_fire [256];
  int fires [256];
  int chained [256];
  int done_cyc [256];
  int done_status [256];
  int ld_cyc [256];
  int st_cyc [256];
  logic [63:0] written [256];
  logic [7:0] tag_of_cq [32];
  int serial_of_cq [32];
  int serials = 0;
  int completions = 0;

  // Ordering records for each {thread, register}: the latest write and read
  // of the newest operation that touched it, and the latest of all older ones.
  int newest_write_op [256];
  int newest_write [256];
  int older_write [256];
  int newest_read_op [256];
  int newest_read [256];
  int older_read [256];
  int bank_write_cyc [SLOTS][4];
  int bank_write_reg [SLOTS][4];
  logic [1:0] reads_since_fire [2];

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      sched_valid[i] = '0;
      sched_st[i] = 1'b0;
      sched_red[i] = 1'b0;
      sched_credit[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        bank_write_cyc[i][b] = -1;
      end
    end
    for (int t = 0; t < 256; t++) begin
      accept_cyc[t] = -1;
      first_issue[t] = -1;
      first_fire[t] = -1;
      last_fire[t] = -1;
      fires[t] = 0;
      chained[t] = 0;
      done_cyc[t] = -1;
      done_status[t] = -1;
      ld_cyc[t] = -1;
      st_cyc[t] = -1;
      written[t] = '0;
      newest_write_op[t] = -1;
      newest_write[t] = -100;
      older_write[t] = -100;
      newest_read_op[t] = -1;
      newest_read[t] = -100;
      older_read[t] = -100;
    end
    reads_since_fire[0] = '0;
    reads_since_fire[1] = '0;
  end

  function automatic int later(input int x, input int y);
    return (x > y) ? x : y;
  endfunction

  // A read in cycle r must see every older write (bank or bypass) and no
  // younger one.
  task automatic note_read(input int r, input logic [7:0] register, input int op);
    int limit;
    limit = (newest_write_op[register] == op) ? older_write[register]
                                               : later(older_write[register], newest_write[register]);
    if (r < limit) begin
      $error("read of t%0d v%0d in cycle %0d misses the write in cycle %0d",
             register[7:6], register[5:0], r, limit);
      errors++;
    end
    if (newest_read_op[register] != op) begin
      older_read[register] = later(older_read[register], newest_read[register]);
      newest_read_op[register] = op;
      newest_read[register] = r;
    end else begin
      newest_read[register] = later(newest_read[register], r);
    end
  endtask

  // A write in cycle x must land after every older write and every older read
  // of its register, and share its bank's write port only with its own pair.
  task automatic note_write(input int x, input logic [7:0] register, input int op);
    int limit;
    int slot;
    limit = (newest_write_op[register] == op) ? older_write[register]
                                               : later(older_write[register], newest_write[register]);
    if (x <= limit) begin
      $error("write of t%0d v%0d in cycle %0d, older write in cycle %0d",
             register[7:6], register[5:0], x, limit);
      errors++;
    end
    limit = (newest_read_op[register] == op) ? older_read[register]
                                              : later(older_read[register], newest_read[register]);
    if (x <= limit) begin
      $error("write of t%0d v%0d in cycle %0d, older read in cycle %0d",
             register[7:6], register[5:0], x, limit);
      errors++;
    end
    if (newest_write_op[register] != op) begin
      older_write[register] = later(older_write[register], newest_write[register]);
      newest_write_op[register] = op;
      newest_write[register] = x;
    end else begin
      newest_write[register] = later(newest_write[register], x);
    end
    slot = x % SLOTS;
    if (bank_write_cyc[slot][register[1:0]] == x && bank_write_reg[slot][register[1:0]] != register) begin
      $error("two entries of bank %0d written in cycle %0d", register[1:0], x);
      errors++;
    end
    bank_write_cyc[slot][register[1:0]] = x;
    bank_write_reg[slot][register[1:0]] = register;
  endtask

  always @(posedge clk) begin
    int slot;
    // sample the cycle that ends here
    if (rst_n) begin
      if (op_valid & op_ready) begin
        accept_cyc[op_data[OP_TAG_LSB +: 8]] = cyc;
      end
      if (alloc_valid) begin
        tag_of_cq[alloc_index] = alloc_tag;
        serial_of_cq[alloc_index] = serials;
        serials++;
      end
      if ((iss_rd_en != 6'd0 || iss_fire != 2'd0 || iss_st_valid || iss_ld_valid)
          && first_issue[tag_of_cq[iss_cq]] < 0) begin
        first_issue[tag_of_cq[iss_cq]] = cyc;
      end
      for (int a = 0; a < 2; a++) begin
        for (int k = 0; k < 3; k++) begin
          if (iss_rd_en[3*a+k]) begin
            logic [5:0] register;
            register = (k == 0) ? iss_rd_reg_a[6*a +: 6] : (k == 1) ? iss_rd_reg_b[6*a +: 6]
                                                                  : iss_rd_reg_d[6*a +: 6];
            note_read(cyc + 3, {iss_thread, register}, serial_of_cq[iss_cq]);
          end
        end
        reads_since_fire[a] = reads_since_fire[a] | iss_rd_en[3*a +: 2];
      end
      if (iss_st_valid) begin
        note_read(cyc + 3, {iss_thread, iss_st_reg}, serial_of_cq[iss_cq]);
      end
      for (int a = 0; a < 2; a++) begin
        if (iss_fire[a]) begin
          logic [7:0] tag;
          tag = tag_of_cq[iss_cq];
          if (first_fire[tag] < 0) first_fire[tag] = cyc;
          last_fire[tag] = cyc;
          fires[tag]++;
          if (iss_op != AOP_RED) written[tag][iss_rd_reg_d[6*a +: 6]] = 1'b1;
          if (iss_chain[a] & (iss_op == AOP_MAC)) chained[tag]++;
          // every pair fires in the cycle of its own last read
          if (iss_rd_en == 6'd0
              || reads_since_fire[a] != ((iss_op == AOP_RED) ? 2'b01 : 2'b11)) begin
            $error("array %0d fired without its own operand reads", a);
            errors++;
          end
          reads_since_fire[a] = '0;
          if (iss_op == AOP_RED) begin
            slot = (cyc + 11) % SLOTS;
            sched_red[slot] = 1'b1;
            sched_red_cq[slot] = iss_cq;
            sched_credit[(cyc + 13) % SLOTS] = 1'b1;
          end else begin
            note_write(cyc + latency(iss_op, iss_ew), {iss_thread, iss_rd_reg_d[6*a +: 6]},
                       serial_of_cq[iss_cq]);
            slot = (cyc + latency(iss_op, iss_ew) + 2) % SLOTS;
            if (sched_valid[slot][a]) begin
              $error("two results of array %0d in one cycle", a);
              errors++;
            end
            sched_valid[slot][a] = 1'b1;
            sched_reg[slot][8*a +: 8] = {iss_thread, iss_rd_reg_d[6*a +: 6]};
            sched_cq[slot][5*a +: 5] = iss_cq;
          end
        end
      end
      if (iss_ld_valid) begin
        note_write(cyc + W_LOAD, {iss_thread, iss_ld_reg}, serial_of_cq[iss_cq]);
        slot = (cyc + W_LOAD + 2) % SLOTS;
        sched_valid[slot][2] = 1'b1;
        sched_reg[slot][23:16] = {iss_thread, iss_ld_reg};
        sched_cq[slot][14:10] = iss_cq;
        if (!iss_ld_half) ld_cyc[tag_of_cq[iss_cq]] = cyc;
      end
      if (iss_st_valid) begin
        st_cyc[tag_of_cq[iss_cq]] = cyc;
        sched_st[(cyc + 6) % SLOTS] = 1'b1;
        sched_st_cq[(cyc + 6) % SLOTS] = iss_cq;
        sched_st[(cyc + 7) % SLOTS] = 1'b1;
        sched_st_cq[(cyc + 7) % SLOTS] = iss_cq;
      end
      if (cmp_valid) begin
        done_cyc[cmp_tag] = cyc;
        done_status[cmp_tag] = cmp_status;
        completions++;
      end
    end

    // drive the next cycle
    cyc = cyc + 1;
    slot = cyc % SLOTS;
    rep_valid <= sched_valid[slot];
    rep_reg <= sched_reg[slot];
    rep_cq <= sched_cq[slot];
    st_rep_valid <= sched_st[slot];
    st_rep_cq <= sched_st_cq[slot];
    red_rep_valid <= sched_red[slot];
    red_rep_cq <= sched_red_cq[slot];
    red_return <= sched_credit[slot];
    sched_valid[slot] = '0;
    sched_st[slot] = 1'b0;
    sched_red[slot] = 1'b0;
    sched_credit[slot] = 1'b0;
  end

  // operation words
  function automatic logic [63:0] op_word(input logic [4:0] opcode, input logic [5:0] vd,
                                          input logic [5:0] va, input logic [5:0] vb,
                                          input logic [7:0] tag, input logic [1:0] thread = 2'd0);
    logic [63:0] w;
    w = '0;
    w[OP_THREAD_LSB +: 2] = thread;
    w[OP_OPCODE_LSB +: 5] = opcode;
    w[OP_VD_LSB +: 6] = vd;
    w[OP_VA_LSB +: 6] = va;
    w[OP_VB_LSB +: 6] = vb;
    w[OP_TAG_LSB +: 8] = tag;
    return w;
  endfunction

  function automatic logic [63:0] config_word(input logic [1:0] ew, input logic [1:0] group,
                                              input logic [1:0] thread = 2'd0);
    logic [63:0] w;
    w = '0;
    w[OP_CLASS_BIT] = 1'b1;
    w[OP_THREAD_LSB +: 2] = thread;
    w[CFG_EW_LSB +: 2] = ew;
    w[CFG_GROUP_LSB +: 2] = group;
    return w;
  endfunction

  function automatic logic [63:0] restart_word();
    logic [63:0] w;
    w = '0;
    w[OP_CLASS_BIT] = 1'b1;
    w[CFG_RESTART_BIT] = 1'b1;
    return w;
  endfunction

  // stimulus changes at the falling edge only
  int sent = 0;

  task automatic send(input logic [63:0] word);
    sent = sent + ((word[OP_CLASS_BIT] == 1'b0) ? 1 : 0);
    op_valid = 1'b1;
    op_data = word;
    while (!op_ready) @(negedge clk);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  logic [4:0] random_opcode [11] = '{OPC_ADD, OPC_SUB, OPC_MULL, OPC_MULH, OPC_MACL, OPC_MACH,
                                      OPC_FADD, OPC_FMUL, OPC_RED, OPC_LOAD, OPC_STORE};

  initial begin
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // abort state: LOAD and STORE complete at once with status 1, and the
    // restart waits for the memory side and for empty buffers
    buffers_empty = 1'b0;
    send(op_word(OPC_LOAD, 6'd1, 6'd0, 6'd0, 8'd1));
    send(op_word(OPC_STORE, 6'd0, 6'd1, 6'd0, 8'd2));
    send(restart_word());
    idle(8);
    check(abort_state, "restart before the buffers were empty");
    mem_in_reset = 1'b1;
    buffers_empty = 1'b1;
    idle(8);
    check(abort_state, "restart while the memory side is in reset");
    mem_in_reset = 1'b0;
    idle(4);
    check(done_status[1] == STATUS_ABORT && done_status[2] == STATUS_ABORT, "abort status");
    check(ld_cyc[1] < 0 && st_cyc[2] < 0, "aborted transfers issued");
    check(!abort_state, "restart left the abort state");

    // illegal operations
    send(op_word(5'h1F, 6'd1, 6'd2, 6'd3, 8'd3));
    send(config_word(EW_64, 2'd0));
    send(op_word(OPC_MULL, 6'd1, 6'd2, 6'd3, 8'd4));
    send(config_word(EW_8, 2'd0));
    idle(8);
    check(done_status[3] == STATUS_ILLEGAL && done_status[4] == STATUS_ILLEGAL, $sformatf("illegal status %0d %0d", done_status[3], done_status[4]));
    check(fires[3] == 0 && fires[4] == 0, "illegal operation fired");

    // overlapping groups: a source range may meet the destination range at
    // the same index only
    send(config_word(EW_8, 2'd1));
    send(op_word(OPC_ADD, 6'd1, 6'd0, 6'd4, 8'd100));
    send(op_word(OPC_ADD, 6'd0, 6'd0, 6'd4, 8'd101));
    send(op_word(OPC_FADD, 6'd0, 6'd63, 6'd4, 8'd102));
    send(config_word(EW_8, 2'd2));
    send(op_word(OPC_ADD, 6'd8, 6'd12, 6'd11, 8'd103));
    send(op_word(OPC_MACL, 6'd8, 6'd12, 6'd16, 8'd104));
    send(config_word(EW_8, 2'd3));
    send(op_word(OPC_ADD, 6'd0, 6'd8, 6'd56, 8'd105));
    send(op_word(OPC_ADD, 6'd0, 6'd8, 6'd57, 8'd106));
    send(op_word(OPC_RED, 6'd0, 6'd1, 6'd2, 8'd107));
    send(op_word(OPC_STORE, 6'd0, 6'd1, 6'd2, 8'd108));
    send(config_word(EW_8, 2'd0));
    idle(30);
    check(done_status[100] == STATUS_ILLEGAL && fires[100] == 0, "va one above vd with G = 2");
    check(done_status[101] == STATUS_DONE, "va equal to vd with G = 2");
    check(done_status[102] == STATUS_ILLEGAL && fires[102] == 0, "va one below vd with G = 2");
    check(done_status[103] == STATUS_ILLEGAL && fires[103] == 0, "vb overlap with G = 4");
    check(done_status[104] == STATUS_DONE, "MAC with G = 4 and apart sources");
    check(done_status[105] == STATUS_DONE, "vb at 64 - G with G = 8");
    check(done_status[106] == STATUS_ILLEGAL && fires[106] == 0, "vb above 64 - G with G = 8");
    check(done_status[107] == STATUS_DONE && done_status[108] == STATUS_DONE, "RED and STORE ignore G");

    // one ADD: issue in a + 2, completion in a + 5 + W
    send(op_word(OPC_ADD, 6'd0, 6'd1, 6'd2, 8'd10));
    idle(20);
    check(first_fire[10] == accept_cyc[10] + 2, "ADD issue cycle");
    check(done_cyc[10] == accept_cyc[10] + 5 + W_SHORT, "ADD completion cycle");

    // MAC reading its accumulator and an int8 multiply, both conflict-free
    send(op_word(OPC_MACL, 6'd4, 6'd1, 6'd2, 8'd12));
    idle(20);
    check(done_cyc[12] == accept_cyc[12] + 5 + W_SHORT, "MAC completion cycle");
    send(op_word(OPC_MULH, 6'd5, 6'd6, 6'd7, 8'd13));
    idle(20);
    check(done_cyc[13] == accept_cyc[13] + 5 + W_SHORT, "int8 multiply completion cycle");

    // bank conflict: va and vb in bank 0 are read one cycle apart
    send(op_word(OPC_ADD, 6'd12, 6'd4, 6'd8, 8'd11));
    idle(20);
    check(first_fire[11] == accept_cyc[11] + 3, "conflicting ADD issue cycle");
    check(done_cyc[11] == accept_cyc[11] + 6 + W_SHORT, "conflicting ADD completion cycle");

    // G = 2 MAC chain at one operation a cycle
    send(config_word(EW_8, 2'd1));
    for (int i = 0; i < 8; i++) begin
      send(op_word(OPC_MACL, 6'd16, 6'd20, 6'd22, 8'(20 + i)));
    end
    idle(24);
    check(first_fire[20] == accept_cyc[20] + 3, "first MAC reads its accumulator");
    for (int i = 1; i < 8; i++) begin
      check(first_fire[20 + i] == first_fire[19 + i] + 1, $sformatf("MAC %0d not back to back", i));
      check(chained[20 + i] == 2, $sformatf("MAC %0d not chained", i));
    end
    check(chained[20] == 0, "first MAC chained");
    for (int i = 0; i < 8; i++) begin
      check(done_status[20 + i] == STATUS_DONE, "MAC completion");
    end
    for (int i = 0; i < 8; i++) begin
      check(done_cyc[20 + i] == last_fire[20 + i] + W_SHORT + 3, "MAC completion cycle");
    end

    // a load to vd breaks the chain: the LOAD meets the last MAC's write in
    // X - 3 and waits a cycle for the bank, the next MAC reads the loaded vd
    send(config_word(EW_8, 2'd0));
    lines_ready = 1'b1;
    send(op_word(OPC_MACL, 6'd24, 6'd25, 6'd26, 8'd30));
    send(op_word(OPC_MACL, 6'd24, 6'd25, 6'd26, 8'd31));
    send(op_word(OPC_LOAD, 6'd24, 6'd0, 6'd0, 8'd32));
    send(op_word(OPC_MACL, 6'd24, 6'd25, 6'd26, 8'd33));
    idle(30);
    lines_ready = 1'b0;
    check(chained[31] == 1, "MAC after MAC chained");
    check(chained[33] == 0, "MAC after LOAD chained");
    check(ld_cyc[32] == last_fire[31] + W_SHORT - 2, $sformatf("LOAD after MAC at %0d", ld_cyc[32] - last_fire[31]));
    check(first_fire[33] == ld_cyc[32] + 2, $sformatf("MAC after LOAD at %0d", first_fire[33] - ld_cyc[32]));
    check(done_status[33] == STATUS_DONE, "MAC after LOAD completion");

    // dependent operations issue in X - 3, where X is the producer's write
    send(op_word(OPC_ADD, 6'd0, 6'd1, 6'd2, 8'd90));
    send(op_word(OPC_ADD, 6'd3, 6'd0, 6'd5, 8'd91));
    send(config_word(EW_32, 2'd0));
    send(op_word(OPC_ADD, 6'd8, 6'd9, 6'd10, 8'd92));
    send(op_word(OPC_ADD, 6'd12, 6'd13, 6'd8, 8'd93));
    send(config_word(EW_64, 2'd0));
    send(op_word(OPC_ADD, 6'd8, 6'd9, 6'd10, 8'd94));
    send(op_word(OPC_STORE, 6'd0, 6'd8, 6'd0, 8'd95));
    send(config_word(EW_8, 2'd0));
    send(op_word(OPC_ADD, 6'd16, 6'd17, 6'd18, 8'd96));
    send(op_word(OPC_ADD, 6'd16, 6'd19, 6'd21, 8'd97));
    send(op_word(OPC_FADD, 6'd24, 6'd25, 6'd26, 8'd98));
    send(op_word(OPC_FMUL, 6'd28, 6'd24, 6'd29, 8'd99));
    idle(50);
    check(first_fire[91] == first_fire[90] + W_SHORT - 3, $sformatf("ADD after ADD at %0d", first_fire[91] - first_fire[90]));
    check(first_fire[93] == first_fire[92] + W_ADD32 - 3, $sformatf("ADD after 32-bit ADD at %0d", first_fire[93] - first_fire[92]));
    check(st_cyc[95] == first_fire[94] + W_ADD64 - 3, $sformatf("STORE after 64-bit ADD at %0d", st_cyc[95] - first_fire[94]));
    check(first_fire[97] == first_fire[96] + W_SHORT - 3, $sformatf("ADD over ADD at %0d", first_fire[97] - first_fire[96]));
    check(first_fire[99] == last_fire[98] + W_FP32 - 3, $sformatf("FMUL after FADD at %0d", first_fire[99] - last_fire[98]));

    // LOAD: its reader issues two decisions later, a LOAD onto a write in
    // flight waits one cycle past X - 3 for the bank
    lines_ready = 1'b1;
    send(op_word(OPC_LOAD, 6'd32, 6'd0, 6'd0, 8'd110));
    send(op_word(OPC_ADD, 6'd33, 6'd32, 6'd34, 8'd111));
    send(op_word(OPC_ADD, 6'd36, 6'd37, 6'd38, 8'd112));
    send(op_word(OPC_LOAD, 6'd36, 6'd0, 6'd0, 8'd113));
    send(op_word(OPC_LOAD, 6'd36, 6'd0, 6'd0, 8'd114));
    idle(30);
    lines_ready = 1'b0;
    check(first_fire[111] == ld_cyc[110] + 2, $sformatf("ADD after LOAD at %0d", first_fire[111] - ld_cyc[110]));
    check(ld_cyc[113] == first_fire[112] + W_SHORT - 2, $sformatf("LOAD after ADD at %0d", ld_cyc[113] - first_fire[112]));
    check(ld_cyc[114] == ld_cyc[113] + 2, $sformatf("LOAD after LOAD at %0d", ld_cyc[114] - ld_cyc[113]));

    // MACs with G = 4 never chain and wait for their destinations; G = 1
    // chains run one a cycle
    send(config_word(EW_8, 2'd2));
    send(op_word(OPC_MACL, 6'd40, 6'd44, 6'd50, 8'd115));
    send(op_word(OPC_MACL, 6'd40, 6'd44, 6'd50, 8'd116));
    send(config_word(EW_8, 2'd0));
    for (int i = 0; i < 4; i++) begin
      send(op_word(OPC_MACH, 6'd52, 6'd53, 6'd54, 8'(117 + i)));
    end
    send(op_word(OPC_ADD, 6'd55, 6'd52, 6'd54, 8'd121));
    idle(30);
    check(chained[115] == 0 && chained[116] == 0, "MAC with G = 4 chained");
    check(first_issue[116] == last_fire[115] + W_SHORT - 3, $sformatf("MAC with G = 4 after its twin at %0d", first_issue[116] - last_fire[115]));
    for (int i = 1; i < 4; i++) begin
      check(first_fire[117 + i] == first_fire[116 + i] + 1 && chained[117 + i] == 1,
            $sformatf("MAC %0d of the G = 1 chain", i));
    end
    check(first_fire[121] == last_fire[120] + W_SHORT - 3, $sformatf("ADD after the MAC chain at %0d", first_fire[121] - last_fire[120]));

    // a MAC with G = 4 does not chain even where the record matches vd
    send(op_word(OPC_MACL, 6'd60, 6'd4, 6'd9, 8'd125));
    send(config_word(EW_8, 2'd2));
    send(op_word(OPC_MACL, 6'd60, 6'd4, 6'd9, 8'd126));
    send(config_word(EW_8, 2'd0));
    idle(30);
    check(chained[126] == 0, "MAC with G = 4 chained onto a MAC with G = 1");
    check(first_issue[126] == last_fire[125] + W_SHORT - 3, $sformatf("MAC with G = 4 after the MAC at %0d", first_issue[126] - last_fire[125]));

    // FP32 and wide multiplies read their operands again for every pair
    send(op_word(OPC_FADD, 6'd36, 6'd40, 6'd44, 8'd122));
    idle(20);
    send(config_word(EW_16, 2'd0));
    send(op_word(OPC_MULL, 6'd48, 6'd49, 6'd50, 8'd123));
    idle(20);
    send(config_word(EW_32, 2'd0));
    send(op_word(OPC_MULH, 6'd56, 6'd57, 6'd58, 8'd124));
    send(config_word(EW_8, 2'd0));
    idle(20);
    check(fires[122] == 8 && first_fire[122] == first_issue[122] + 1 && last_fire[122] == first_fire[122] + 6,
          $sformatf("FADD with both sources in one bank: %0d fires over %0d cycles", fires[122], last_fire[122] - first_issue[122]));
    check(done_cyc[122] == last_fire[122] + W_FP32 + 3, "FADD completion");
    check(fires[123] == 2 && last_fire[123] == first_fire[123],
          $sformatf("MULL at s = 16: %0d fires over %0d cycles", fires[123], last_fire[123] - first_fire[123]));
    check(fires[124] == 4 && last_fire[124] == first_fire[124] + 1,
          $sformatf("MULH at s = 32: %0d fires over %0d cycles", fires[124], last_fire[124] - first_fire[124]));

    // an FP32 operation books both result paths, so a short ADD waits
    send(op_word(OPC_FADD, 6'd36, 6'd40, 6'd41, 8'd40));
    send(config_word(EW_8, 2'd1));
    send(op_word(OPC_ADD, 6'd44, 6'd48, 6'd50, 8'd41));
    send(config_word(EW_8, 2'd0));
    idle(30);
    check(fires[40] == 8, "FADD micro-operations");
    check(last_fire[40] == first_fire[40] + 3, "FADD pairs back to back");
    check(done_cyc[40] == accept_cyc[40] + 5 + W_FP32 + 3, "FADD completion cycle");
    check(first_fire[41] >= first_fire[40] + 4 + (W_FP32 - W_SHORT),
          "ADD result would collide with the FADD");

    // loads wait for lines, stores for room and spacing
    send(op_word(OPC_LOAD, 6'd52, 6'd0, 6'd0, 8'd50));
    idle(6);
    check(ld_cyc[50] < 0, "LOAD without lines");
    lines_ready = 1'b1;
    idle(6);
    lines_ready = 1'b0;
    check(ld_cyc[50] > 0, "LOAD with lines");
    store_room = 1'b0;
    send(op_word(OPC_STORE, 6'd0, 6'd53, 6'd0, 8'd51));
    send(op_word(OPC_STORE, 6'd0, 6'd54, 6'd0, 8'd52));
    idle(6);
    check(st_cyc[51] < 0, "STORE without room");
    store_room = 1'b1;
    idle(20);
    check(st_cyc[52] >= st_cyc[51] + 2, "STOREs closer than two cycles");
    check(done_status[51] == STATUS_DONE && done_status[52] == STATUS_DONE, "STORE completion");

    // a reset of the memory side aborts LOADs that wait
    send(op_word(OPC_LOAD, 6'd55, 6'd0, 6'd0, 8'd60));
    idle(3);
    mem_in_reset = 1'b1;
    idle(3);
    mem_in_reset = 1'b0;
    send(op_word(OPC_STORE, 6'd0, 6'd53, 6'd0, 8'd61));
    idle(6);
    check(done_status[60] == STATUS_ABORT && done_status[61] == STATUS_ABORT, "abort after memory reset");
    send(restart_word());

    // groups wrap around within the thread
    send(config_word(EW_8, 2'd3, 2'd1));
    send(op_word(OPC_ADD, 6'd60, 6'd20, 6'd30, 8'd80, 2'd1));
    send(config_word(EW_8, 2'd1, 2'd1));
    send(op_word(OPC_FADD, 6'd9, 6'd12, 6'd14, 8'd81, 2'd1));
    idle(40);
    check(fires[80] == 8 && written[80] == 64'hF000_0000_0000_000F, "ADD group of eight");
    check(done_status[80] == STATUS_DONE, "ADD group completion");
    check(fires[81] == 16 && written[81] == 64'h0000_0000_0000_0600, "FADD group of two");
    check(last_fire[81] == first_fire[81] + 7, "FADD group pairs back to back");
    check(done_cyc[81] == last_fire[81] + W_FP32 + 3, "FADD group completion cycle");

    // RED and in-order completion behind a long operation
    send(op_word(OPC_FMUL, 6'd56, 6'd57, 6'd58, 8'd70));
    send(op_word(OPC_RED, 6'd0, 6'd59, 6'd0, 8'd71));
    idle(30);
    check(done_cyc[71] > done_cyc[70], "completion out of order");
    check(done_status[71] == STATUS_DONE, "RED completion");

    // random operations on a few registers of two threads, against the
    // ordering checks of the lane model
    lines_ready = 1'b1;
    for (int i = 0; i < 600; i++) begin
      logic [1:0] thread;
      thread = 2'($urandom_range(0, 1));
      if ($urandom_range(0, 9) == 0) begin
        send(config_word(2'($urandom_range(0, 3)), 2'($urandom_range(0, 3)), thread));
      end else begin
        send(op_word(random_opcode[$urandom_range(0, 10)], 6'($urandom_range(0, 11)),
                     6'($urandom_range(0, 11)), 6'($urandom_range(0, 11)), 8'(128 + i % 128), thread));
      end
    end
    for (int i = 0; i < 400 && completions != sent; i++) begin
      idle(1);
    end
    idle(20);
    lines_ready = 1'b0;
    check(completions == sent, $sformatf("%0d completions of %0d operations", completions, sent));
    check(u_sequencer.busy == '0, "write counts left after the run");

    idle(10);
    if (errors == 0) begin
      $display("valu_seq_issue_tb: 1 passed, 0 failed");
    end else begin
      $display("valu_seq_issue_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $error("timeout");
    $finish;
  end

endmodule
