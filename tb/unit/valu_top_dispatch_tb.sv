`timescale 1ps/1ps

// Dispatch on its own: throughput, skid buffer under a held output register,
// configuration packets in stream order, the decode of a few operations and
// the overlap rule for register groups.
module valu_top_dispatch_tb;
  import valu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #370 clk = ~clk;

  logic        op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic        op_ready;
  logic        take = 1'b0;
  logic        d_valid, d_restart, d_single, d_multi, d_red, d_load, d_store, d_illegal, d_mac;
  logic        d_swap;
  logic [1:0]  d_arr_en;
  logic [5:0]  d_need;
  logic        d_high, d_signed, d_sat;
  logic [1:0]  d_thread, d_ew, d_redkind, d_group, d_part_pairs;
  logic [2:0]  d_aop;
  logic [5:0]  d_va, d_vb, d_vd, d_va_next, d_vb_next, d_vd_next;
  logic [7:0]  d_tag;
  logic [63:0] d_va_hot, d_vd_hot;
  logic [3:1]  d_overlap;
  logic [255:0] d_rest_mask;
  logic [4:0]  d_wsel;

  valu_dispatch u_dut (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .op_valid(op_valid), .op_data(op_data), .op_ready(op_ready), .take(take),
    .d_valid(d_valid), .d_restart(d_restart), .d_thread(d_thread), .d_single(d_single),
    .d_multi(d_multi), .d_red(d_red), .d_load(d_load), .d_store(d_store),
    .d_illegal(d_illegal), .d_overlap(d_overlap), .d_mac(d_mac), .d_swap(d_swap), .d_arr_en(d_arr_en), .d_need(d_need), .d_aop(d_aop), .d_high(d_high), .d_ew(d_ew),
    .d_signed(d_signed), .d_sat(d_sat), .d_redkind(d_redkind), .d_va(d_va), .d_vb(d_vb),
    .d_vd(d_vd), .d_va_next(d_va_next), .d_vb_next(d_vb_next), .d_vd_next(d_vd_next), .d_va_hot(d_va_hot), .d_vd_hot(d_vd_hot), .d_rest_mask(d_rest_mask), .d_tag(d_tag), .d_group(d_group), .d_part_pairs(d_part_pairs),
    .d_wsel(d_wsel)
  );

  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  logic [7:0] order [64];

  // the output register counts as delivered when the sequencer takes it
  always @(posedge clk) begin
    if (op_valid & op_ready) begin
      accepted++;
    end
    if (d_valid & take) begin
      order[delivered] = d_tag;
      delivered++;
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  function automatic logic [63:0] op_word(input logic [4:0] opcode, input logic [7:0] tag,
                                          input logic [1:0] thread = 2'd0);
    logic [63:0] w;
    w = '0;
    w[OP_THREAD_LSB +: 2] = thread;
    w[OP_OPCODE_LSB +: 5] = opcode;
    w[OP_VD_LSB +: 6] = 6'(tag);
    w[OP_TAG_LSB +: 8] = tag;
    return w;
  endfunction

  function automatic logic [63:0] reg_word(input logic [4:0] opcode, input logic [5:0] vd,
                                           input logic [5:0] va, input logic [5:0] vb,
                                           input logic [1:0] thread);
    logic [63:0] w;
    w = '0;
    w[OP_THREAD_LSB +: 2] = thread;
    w[OP_OPCODE_LSB +: 5] = opcode;
    w[OP_VD_LSB +: 6] = vd;
    w[OP_VA_LSB +: 6] = va;
    w[OP_VB_LSB +: 6] = vb;
    return w;
  endfunction

  function automatic logic [63:0] config_word(input logic [1:0] thread, input logic [1:0] ew,
                                              input logic sign, input logic [1:0] group);
    logic [63:0] w;
    w = '0;
    w[OP_CLASS_BIT] = 1'b1;
    w[OP_THREAD_LSB +: 2] = thread;
    w[CFG_EW_LSB +: 2] = ew;
    w[CFG_SIGNED_BIT] = sign;
    w[CFG_GROUP_LSB +: 2] = group;
    return w;
  endfunction

  // stimulus changes at the falling edge only
  task automatic send(input logic [63:0] word);
    op_valid = 1'b1;
    op_data = word;
    while (!op_ready) @(negedge clk);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  int mark;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // one operation a cycle while the sequencer takes every cycle
    take = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send(op_word(OPC_ADD, 8'(i)));
    end
    @(negedge clk);
    check(accepted == 8 && delivered == 8, "one operation a cycle");

    // a held output register stalls the stream after one word in the skid buffer
    take = 1'b0;
    fork
      begin
        send(op_word(OPC_ADD, 8'd20));
        send(op_word(OPC_SUB, 8'd21));
        send(op_word(OPC_MACL, 8'd22));
      end
      begin
        repeat (5) @(negedge clk);
        check(accepted == 10 && !op_ready, "skid buffer depth");
        check(d_valid && d_tag == 8'd20, "held output register");
        take = 1'b1;
      end
    join
    @(negedge clk);
    @(negedge clk);
    check(delivered == 11 && order[9] == 8'd21 && order[10] == 8'd22, "order after a stall");

    // configuration in stream order, per thread
    take = 1'b1;
    send(config_word(2'd1, EW_16, 1'b1, 2'd2));
    send(op_word(OPC_MULL, 8'd30, 2'd1));
    check(d_valid && d_multi && d_ew == EW_16 && d_signed && d_group == 2'd2 && d_wsel == 5'b00010,
          "MULL at s = 16 on thread 1");
    send(op_word(OPC_MULL, 8'd31, 2'd0));
    check(d_valid && d_single && !d_multi && d_ew == EW_8 && d_wsel == 5'b00001,
          "thread 0 kept its configuration");
    send(config_word(2'd1, EW_64, 1'b0, 2'd0));
    send(op_word(OPC_MULH, 8'd32, 2'd1));
    check(d_valid && d_illegal && !d_single && !d_multi, "MULH at 64 bits is illegal");
    send(op_word(OPC_ADD, 8'd33, 2'd1));
    check(d_valid && d_single && d_wsel == 5'b01000, "64-bit ADD latency");
    send(op_word(OPC_FMUL, 8'd34, 2'd1));
    check(d_valid && d_multi && d_part_pairs == 2'd3 && d_wsel == 5'b10000 && d_aop == AOP_FMUL,
          "FMUL decode");
    send(op_word(5'h07, 8'd35, 2'd1));
    check(d_valid && d_illegal, "unused opcode is illegal");

    // overlapping groups, flagged for each group size
    send(config_word(2'd3, EW_8, 1'b0, 2'd1));
    send(reg_word(OPC_ADD, 6'd1, 6'd0, 6'd4, 2'd3));
    check(d_valid && d_overlap[d_group] && !d_illegal, "ADD v1, v0, v4 with G = 2");
    send(reg_word(OPC_ADD, 6'd0, 6'd0, 6'd4, 2'd3));
    check(d_valid && !d_overlap[d_group] && d_single, "ADD v0, v0, v4 with G = 2");
    send(reg_word(OPC_MACL, 6'd0, 6'd2, 6'd63, 2'd3));
    check(d_valid && d_overlap[d_group], "vb one below vd with G = 2");
    send(config_word(2'd3, EW_8, 1'b0, 2'd3));
    send(reg_word(OPC_FMUL, 6'd0, 6'd8, 6'd57, 2'd3));
    check(d_valid && d_overlap[d_group], "vb above 64 - G with G = 8");
    send(reg_word(OPC_FMUL, 6'd0, 6'd8, 6'd56, 2'd3));
    check(d_valid && d_overlap == 3'd0 && d_multi, "vb at 64 - G with G = 8");
    send(reg_word(OPC_RED, 6'd0, 6'd1, 6'd0, 2'd3));
    check(d_valid && d_overlap == 3'd0 && d_red, "RED ignores G");
    send(reg_word(OPC_LOAD, 6'd5, 6'd6, 6'd7, 2'd3));
    check(d_valid && d_overlap == 3'd0 && d_load, "LOAD ignores G");

    // a restart packet goes down in order, a configuration packet does not
    // (the illegal operation still in the output register is taken first)
    mark = delivered;
    send({1'b1, 10'd0, 1'b1, 52'd0});
    check(d_valid && d_restart, "restart packet delivered");
    send(config_word(2'd2, EW_32, 1'b0, 2'd0));
    @(negedge clk);
    check(!d_valid && delivered == mark + 2, "configuration packet delivered");

    if (errors == 0) begin
      $display("valu_top_dispatch_tb: 1 passed, 0 failed");
    end else begin
      $display("valu_top_dispatch_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
