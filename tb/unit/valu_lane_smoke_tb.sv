// Smoke test of valu_lane with hand-made schedules at the lane pins
module valu_lane_smoke_tb;
  import valu_pkg::*;

  localparam int CYCLES = 180;
  localparam int LA = LANE_ARRAYS;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #370 core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // lane pins
  logic [3*LA-1:0] iss_rd_en;
  logic [8*LA-1:0] iss_rd_reg_a;
  logic [8*LA-1:0] iss_rd_reg_b;
  logic [8*LA-1:0] iss_rd_reg_d;
  logic [LA-1:0]   iss_fire;
  logic [3*LA-1:0] iss_op;
  logic [LA-1:0]   iss_high;
  logic [2*LA-1:0] iss_ew;
  logic [LA-1:0]   iss_signed;
  logic [LA-1:0]   iss_sat;
  logic [2*LA-1:0] iss_redkind;
  logic [LA-1:0]   iss_chain;
  logic [3*LA-1:0] iss_sub;
  logic [8*LA-1:0] iss_wr_reg;
  logic [5*LA-1:0] iss_cq;
  logic            iss_st_valid;
  logic [7:0]      iss_st_reg;
  logic            ldw_valid;
  logic [7:0]      ldw_reg;
  logic            ldw_half;
  logic [4:0]      ldw_cq;
  logic [127:0]    ldw_data;
  logic            std_valid;
  logic [127:0]    std_data;
  logic            rdp_valid;
  logic [63:0]     rdp_data;
  logic [2:0]      wbk_valid;
  logic [23:0]     wbk_reg;
  logic [14:0]     wbk_cq;
  logic [7:0]      scan_out;

  valu_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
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
    .std_valid(std_valid),
    .std_data(std_data),
    .rdp_valid(rdp_valid),
    .rdp_data(rdp_data),
    .wbk_valid(wbk_valid),
    .wbk_reg(wbk_reg),
    .wbk_cq(wbk_cq),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // schedule tables, one entry per cycle
  logic [3*LA-1:0] t_rd_en [CYCLES];
  logic [8*LA-1:0] t_rd_reg_a [CYCLES];
  logic [8*LA-1:0] t_rd_reg_b [CYCLES];
  logic [8*LA-1:0] t_rd_reg_d [CYCLES];
  logic [LA-1:0]   t_fire [CYCLES];
  logic [3*LA-1:0] t_op [CYCLES];
  logic [LA-1:0]   t_high [CYCLES];
  logic [2*LA-1:0] t_ew [CYCLES];
  logic [LA-1:0]   t_signed [CYCLES];
  logic [LA-1:0]   t_sat [CYCLES];
  logic [2*LA-1:0] t_redkind [CYCLES];
  logic [LA-1:0]   t_chain [CYCLES];
  logic [3*LA-1:0] t_sub [CYCLES];
  logic [8*LA-1:0] t_wr_reg [CYCLES];
  logic [5*LA-1:0] t_cq [CYCLES];
  logic            t_st_valid [CYCLES];
  logic [7:0]      t_st_reg [CYCLES];
  logic            t_ldw_valid [CYCLES];
  logic [7:0]      t_ldw_reg [CYCLES];
  logic            t_ldw_half [CYCLES];
  logic [4:0]      t_ldw_cq [CYCLES];
  logic [127:0]    t_ldw_data [CYCLES];

  // expected outputs, one entry per cycle
  logic [2:0]   x_wbk_valid [CYCLES];
  logic [23:0]  x_wbk_reg [CYCLES];
  logic [14:0]  x_wbk_cq [CYCLES];
  logic         x_std_valid [CYCLES];
  logic [127:0] x_std_data [CYCLES];
  logic         x_rdp_valid [CYCLES];
  logic [63:0]  x_rdp_data [CYCLES];

  // register contents as the schedule leaves them
  logic [255:0] model [256];

  function automatic logic [255:0] pattern(input int seed);
    logic [31:0] state;
    logic [255:0] value;
    state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    for (int k = 0; k < 8; k++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      value[32*k +: 32] = state ^ (state >> 13);
    end
    return value;
  endfunction

  task automatic expect_write(input int c, input int writer, input logic [7:0] register, input logic [4:0] cq);
    x_wbk_valid[c][writer] = 1'b1;
    x_wbk_reg[c][8*writer +: 8] = register;
    x_wbk_cq[c][5*writer +: 5] = cq;
  endtask

  // load of both halves at c and c + 1
  task automatic load(input int c, input logic [7:0] register, input logic [4:0] cq, input logic [255:0] value);
    for (int half = 0; half < 2; half++) begin
      t_ldw_valid[c+half] = 1'b1;
      t_ldw_reg[c+half] = register;
      t_ldw_half[c+half] = half[0];
      t_ldw_cq[c+half] = cq;
      t_ldw_data[c+half] = value[128*half +: 128];
      expect_write(c + half + 2, 2, register, cq);
    end
    model[register] = value;
  endtask

  task automatic store(input int c, input logic [7:0] register);
    t_st_valid[c] = 1'b1;
    t_st_reg[c] = register;
    x_std_valid[c+4] = 1'b1;
    x_std_data[c+4] = model[register][127:0];
    x_std_valid[c+5] = 1'b1;
    x_std_data[c+5] = model[register][255:128];
  endtask

  task automatic read(input int c, input int array, input int slot, input logic [7:0] register);
    t_rd_en[c][3*array+slot] = 1'b1;
    if (slot == 0)
      t_rd_reg_a[c][8*array +: 8] = register;
    else if (slot == 1)
      t_rd_reg_b[c][8*array +: 8] = register;
    else
      t_rd_reg_d[c][8*array +: 8] = register;
  endtask

  task automatic fire(input int c, input int array, input logic [2:0] op, input logic [1:0] ew, input logic sign,
                      input logic high, input logic chain, input logic [2:0] sub, input logic [1:0] redkind,
                      input logic [7:0] register, input logic [4:0] cq, input int stages);
    t_fire[c][array] = 1'b1;
    t_op[c][3*array +: 3] = op;
    t_ew[c][2*array +: 2] = ew;
    t_signed[c][array] = sign;
    t_high[c][array] = high;
    t_chain[c][array] = chain;
    t_sub[c][3*array +: 3] = sub;
    t_redkind[c][2*array +: 2] = redkind;
    t_wr_reg[c][8*array +: 8] = register;
    t_cq[c][5*array +: 5] = cq;
    if (op != AOP_RED)
      expect_write(c + stages + 5, array, register, cq);
  endtask

  // reference arithmetic
  function automatic logic [255:0] add8(input logic [255:0] a, input logic [255:0] b);
    for (int e = 0; e < 32; e++)
      add8[8*e +: 8] = a[8*e +: 8] + b[8*e +: 8];
  endfunction

  function automatic logic [255:0] mac16(input logic [255:0] d, input logic [255:0] a, input logic [255:0] b,
                                         input logic high, input logic sign);
    for (int j = 0; j < 16; j++) begin
      logic [7:0] ab;
      logic [7:0] bb;
      logic [15:0] db;
      longint x;
      ab = a[16*j + (high ? 8 : 0) +: 8];
      bb = b[16*j + (high ? 8 : 0) +: 8];
      db = d[16*j +: 16];
      if (sign)
        x = longint'($signed(db)) + longint'($signed(ab)) * longint'($signed(bb));
      else
        x = longint'(db) + longint'(ab) * longint'(bb);
      if (sign && x > 32767)
        x = 32767;
      if (sign && x < -32768)
        x = -32768;
      if (!sign && x > 65535)
        x = 65535;
      mac16[16*j +: 16] = x[15:0];
    end
  endfunction

  function automatic logic [63:0] reduce(input logic [255:0] a, input logic [1:0] ew, input logic sign, input logic [1:0] kind);
    int width;
    logic [63:0] result;
    width = 8 << ew;
    for (int e = 0; e < 256 / width; e++) begin
      logic [63:0] element;
      element = '0;
      for (int k = 0; k < width; k++)
        element[k] = a[width*e+k];
      if (sign && element[width-1])
        for (int k = width; k < 64; k++)
          element[k] = 1'b1;
      if (e == 0)
        result = element;
      else if (kind == RED_MIN && (sign ? $signed(element) < $signed(result) : element < result))
        result = element;
      else if (kind == RED_MAX && (sign ? $signed(element) > $signed(result) : element > result))
        result = element;
      else if (kind != RED_MIN && kind != RED_MAX)
        result = result + element;
    end
    return result;
  endfunction

  task automatic reduce_at(input int c, input logic [7:0] register, input logic [1:0] ew, input logic sign, input logic [1:0] kind);
    read(c, 0, 0, register);
    fire(c, 0, AOP_RED, ew, sign, 1'b0, 1'b0, 3'd0, kind, 8'd0, 5'd0, 0);
    x_rdp_valid[c+8] = 1'b1;
    x_rdp_data[c+8] = reduce(model[register], ew, sign, kind);
  endtask

  // the schedule
  localparam logic [7:0] V1 = 8'd1;
  localparam logic [7:0] V2 = 8'd2;
  localparam logic [7:0] V3 = 8'd3;
  localparam logic [7:0] V4 = 8'd4;
  localparam logic [7:0] V5 = 8'd5;
  localparam logic [7:0] V7 = 8'd7;
  localparam logic [7:0] V8 = 8'd8;
  localparam logic [7:0] V9 = 8'd9;
  localparam logic [7:0] V10 = 8'd10;
  localparam logic [7:0] V12 = 8'd12;
  localparam logic [7:0] V13 = 8'd13;
  localparam logic [7:0] V14 = 8'd14;
  localparam logic [7:0] T1V6 = 8'd70;

  task automatic build_schedule();
    logic [255:0] old_v2;
    logic [255:0] old_v8;
    logic [255:0] value;

    for (int c = 0; c < CYCLES; c++) begin
      t_rd_en[c] = '0;
      t_rd_reg_a[c] = '0;
      t_rd_reg_b[c] = '0;
      t_rd_reg_d[c] = '0;
      t_fire[c] = '0;
      t_op[c] = '0;
      t_high[c] = '0;
      t_ew[c] = '0;
      t_signed[c] = '0;
      t_sat[c] = '0;
      t_redkind[c] = '0;
      t_chain[c] = '0;
      t_sub[c] = '0;
      t_wr_reg[c] = '0;
      t_cq[c] = '0;
      t_st_valid[c] = 1'b0;
      t_st_reg[c] = '0;
      t_ldw_valid[c] = 1'b0;
      t_ldw_reg[c] = '0;
      t_ldw_half[c] = 1'b0;
      t_ldw_cq[c] = '0;
      t_ldw_data[c] = '0;
      x_wbk_valid[c] = '0;
      x_wbk_reg[c] = '0;
      x_wbk_cq[c] = '0;
      x_std_valid[c] = 1'b0;
      x_std_data[c] = '0;
      x_rdp_valid[c] = 1'b0;
      x_rdp_data[c] = '0;
    end

    // loads
    load(10, V1, 5'd1, pattern(1));
    load(12, V2, 5'd2, pattern(2));
    load(14, V3, 5'd3, pattern(3));
    load(16, V4, 5'd4, pattern(4));
    load(18, V8, 5'd5, pattern(8));
    load(20, V9, 5'd6, {8{32'h3FC0_0000}});
    load(22, V10, 5'd7, {8{32'h4010_0000}});
    load(24, T1V6, 5'd8, pattern(70));
    load(26, V13, 5'd20, {32{8'hFF}});
    load(28, V14, 5'd21, {32{8'h80}});

    // store reads
    store(30, V1);
    store(32, T1V6);

    // A load write meets the store read issued one cycle before it. The
    // written half comes from the write, the other half from the bank.
    old_v2 = model[V2];
    store(40, V2);
    load(41, V2, 5'd9, pattern(22));
    x_std_data[44] = model[V2][127:0];
    x_std_data[45] = old_v2[255:128];
    store(46, V2);

    // add on array 1, then a later read that must not reach it
    read(50, 1, 0, V1);
    read(50, 1, 1, V2);
    fire(50, 1, AOP_ADD, EW_8, 1'b0, 1'b0, 1'b0, 3'd0, RED_SUM, V5, 5'd10, 2);
    model[V5] = add8(model[V1], model[V2]);
    read(51, 1, 0, V3);

    // the add's write of V5 meets the slot read of the next add
    read(54, 0, 0, V5);
    read(54, 0, 1, V2);
    fire(54, 0, AOP_ADD, EW_8, 1'b0, 1'b0, 1'b0, 3'd0, RED_SUM, V12, 5'd19, 2);
    model[V12] = add8(model[V5], model[V2]);

    load(55, V7, 5'd11, pattern(7));
    store(60, V5);
    store(62, V7);
    store(66, V12);

    // mac unchained, then chained on array 0
    read(70, 0, 0, V1);
    read(70, 0, 1, V2);
    read(70, 0, 2, V4);
    fire(70, 0, AOP_MAC, EW_8, 1'b1, 1'b0, 1'b0, 3'd0, RED_SUM, V4, 5'd12, 2);
    value = mac16(model[V4], model[V1], model[V2], 1'b0, 1'b1);
    read(71, 0, 0, V1);
    read(71, 0, 1, V2);
    fire(71, 0, AOP_MAC, EW_8, 1'b1, 1'b0, 1'b1, 3'd0, RED_SUM, V4, 5'd13, 2);
    model[V4] = mac16(value, model[V1], model[V2], 1'b0, 1'b1);
    store(80, V4);

    // unsigned high mac on array 1
    read(90, 1, 0, V1);
    read(90, 1, 1, V2);
    read(90, 1, 2, V7);
    fire(90, 1, AOP_MAC, EW_8, 1'b0, 1'b1, 1'b0, 3'd0, RED_SUM, V7, 5'd14, 2);
    model[V7] = mac16(model[V7], model[V1], model[V2], 1'b1, 1'b0);
    store(100, V7);

    // fp32 pairs: both arrays take one read of each bank
    read(110, 0, 0, V9);
    read(110, 0, 1, V10);
    read(110, 1, 0, V9);
    read(110, 1, 1, V10);
    fire(110, 0, AOP_FADD, EW_32, 1'b0, 1'b0, 1'b0, 3'd0, RED_SUM, V8, 5'd15, 6);
    fire(110, 1, AOP_FADD, EW_32, 1'b0, 1'b0, 1'b0, 3'd1, RED_SUM, V8, 5'd16, 6);
    fire(111, 0, AOP_FADD, EW_32, 1'b0, 1'b0, 1'b0, 3'd2, RED_SUM, V8, 5'd17, 6);
    fire(111, 1, AOP_FADD, EW_32, 1'b0, 1'b0, 1'b0, 3'd3, RED_SUM, V8, 5'd18, 6);

    // The pair writes words 0 and 1 of V8 in cycle 120 and words 2 and 3 in
    // 121. A store read meets the first and a reduction read the second.
    old_v8 = model[V8];
    store(118, V8);
    for (int k = 0; k < 2; k++)
      x_std_data[122][32*k +: 32] = 32'h4070_0000;
    value = old_v8;
    for (int k = 0; k < 4; k++)
      value[32*k +: 32] = 32'h4070_0000;
    read(119, 0, 0, V8);
    fire(119, 0, AOP_RED, EW_32, 1'b0, 1'b0, 1'b0, 3'd0, RED_SUM, 8'd0, 5'd0, 0);
    x_rdp_valid[127] = 1'b1;
    x_rdp_data[127] = reduce(value, EW_32, 1'b0, RED_SUM);
    model[V8] = value;
    store(125, V8);

    // reductions, one a cycle
    reduce_at(140, V3, EW_8, 1'b0, RED_SUM);
    reduce_at(141, V3, EW_16, 1'b1, RED_MAX);
    reduce_at(142, V3, EW_32, 1'b1, RED_MIN);
    reduce_at(143, V3, EW_64, 1'b0, RED_SUM);
    reduce_at(144, V3, EW_8, 1'b1, RED_SUM);
    reduce_at(145, V3, EW_16, 1'b0, RED_MIN);
    reduce_at(146, V3, EW_8, 1'b0, RED_MAX);
    reduce_at(147, V3, EW_32, 1'b1, 2'd3);
    reduce_at(148, V3, EW_8, 1'b1, RED_MIN);
    reduce_at(149, V3, EW_16, 1'b1, RED_SUM);
    reduce_at(150, V3, EW_64, 1'b1, RED_MAX);

    // widest sums and the most negative elements
    reduce_at(151, V13, EW_8, 1'b0, RED_SUM);
    reduce_at(152, V13, EW_16, 1'b0, RED_SUM);
    reduce_at(153, V14, EW_8, 1'b1, RED_SUM);
    reduce_at(154, V14, EW_16, 1'b1, RED_SUM);
    reduce_at(155, V14, EW_8, 1'b1, RED_MIN);
    reduce_at(156, V13, EW_32, 1'b0, RED_SUM);
    reduce_at(157, V14, EW_64, 1'b1, RED_SUM);
    reduce_at(158, V13, EW_16, 1'b1, RED_MAX);
  endtask

  // drive the table entry of the current cycle
  always @(negedge core_clk) begin
    iss_rd_en <= t_rd_en[cycle];
    iss_rd_reg_a <= t_rd_reg_a[cycle];
    iss_rd_reg_b <= t_rd_reg_b[cycle];
    iss_rd_reg_d <= t_rd_reg_d[cycle];
    iss_fire <= t_fire[cycle];
    iss_op <= t_op[cycle];
    iss_high <= t_high[cycle];
    iss_ew <= t_ew[cycle];
    iss_signed <= t_signed[cycle];
    iss_sat <= t_sat[cycle];
    iss_redkind <= t_redkind[cycle];
    iss_chain <= t_chain[cycle];
    iss_sub <= t_sub[cycle];
    iss_wr_reg <= t_wr_reg[cycle];
    iss_cq <= t_cq[cycle];
    iss_st_valid <= t_st_valid[cycle];
    iss_st_reg <= t_st_reg[cycle];
    ldw_valid <= t_ldw_valid[cycle];
    ldw_reg <= t_ldw_reg[cycle];
    ldw_half <= t_ldw_half[cycle];
    ldw_cq <= t_ldw_cq[cycle];
    ldw_data <= t_ldw_data[cycle];
  end

  // compare the outputs of the current cycle
  always @(negedge core_clk) begin
    if (core_rst_n && cycle < CYCLES) begin
      if (wbk_valid !== x_wbk_valid[cycle]) begin
        $error("cycle %0d: wbk_valid %b, expected %b", cycle, wbk_valid, x_wbk_valid[cycle]);
        errors++;
      end
      for (int w = 0; w < 3; w++) begin
        if (x_wbk_valid[cycle][w] && (wbk_reg[8*w +: 8] !== x_wbk_reg[cycle][8*w +: 8] || wbk_cq[5*w +: 5] !== x_wbk_cq[cycle][5*w +: 5])) begin
          $error("cycle %0d: writer %0d reported reg %0d cq %0d", cycle, w, wbk_reg[8*w +: 8], wbk_cq[5*w +: 5]);
          errors++;
        end
      end
      if (std_valid !== x_std_valid[cycle] || (std_valid && std_data !== x_std_data[cycle])) begin
        $error("cycle %0d: std %b %h, expected %b %h", cycle, std_valid, std_data, x_std_valid[cycle], x_std_data[cycle]);
        errors++;
      end
      if (rdp_valid !== x_rdp_valid[cycle] || (rdp_valid && rdp_data !== x_rdp_data[cycle])) begin
        $error("cycle %0d: rdp %b %h, expected %b %h", cycle, rdp_valid, rdp_data, x_rdp_valid[cycle], x_rdp_data[cycle]);
        errors++;
      end
      if (scan_out !== 8'd0) begin
        $error("cycle %0d: scan_out %h", cycle, scan_out);
        errors++;
      end
    end
  end

  initial begin
    build_schedule();
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (cycle == CYCLES - 1);
    @(posedge core_clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
