`timescale 1ps/1ps

// Short directed run through the whole unit: two LOADs, an ADD, a STORE and
// a RED on thread 0, with the data checked at st_* and red_*, two dependent
// ADDs that meet in the write-back bypass, completion cycles, six REDs
// against the reduction credit, a chain of G = 2 MACs at one a cycle, then a
// reset of the memory side, an aborted LOAD, a restart and one more LOAD and
// STORE, and the same after a reset of the core side. st_ready and red_ready
// are throttled throughout.
module valu_top_smoke_tb;
  import valu_pkg::*;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  always #370 core_clk = ~core_clk;
  always #500 mem_clk = ~mem_clk;

  logic         op_valid = 1'b0;
  logic [63:0]  op_data = '0;
  logic         op_ready;
  logic         cmp_valid;
  logic [1:0]   cmp_thread;
  logic [7:0]   cmp_tag;
  logic [3:0]   cmp_status;
  logic         red_valid;
  logic [63:0]  red_data;
  logic [1:0]   red_thread;
  logic [7:0]   red_tag;
  logic         red_ready = 1'b1;
  logic         ld_valid = 1'b0;
  logic [511:0] ld_data = '0;
  logic         ld_ready;
  logic         st_valid;
  logic [511:0] st_data;
  logic         st_ready = 1'b1;
  logic [17:0]  scan_out;

  valu_top u_dut (
    .core_clk(core_clk),
    .mem_clk(mem_clk),
    .core_rst_n(core_rst_n),
    .mem_rst_n(mem_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .cmp_valid(cmp_valid),
    .cmp_thread(cmp_thread),
    .cmp_tag(cmp_tag),
    .cmp_status(cmp_status),
    .red_valid(red_valid),
    .red_data(red_data),
    .red_thread(red_thread),
    .red_tag(red_tag),
    .red_ready(red_ready),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_ready(ld_ready),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_ready(st_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  // the L2 takes store lines three cycles in four, and the dispatch stage
  // holds off reductions for a while
  always @(negedge mem_clk) begin
    st_ready = ($urandom % 4) != 0;
  end

  always @(negedge core_clk) begin
    red_ready = ($urandom % 8) == 0;
  end

  // load lines and the expected results
  logic [511:0] line [4];
  logic [511:0] sum_line [2];
  logic [511:0] twice_line [2];
  logic [63:0]  sum_total;
  logic [63:0]  v2_total;
  logic [511:0] mac_line [12];
  logic [511:0] mac_result [4];

  initial begin
    sum_total = '0;
    v2_total = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 64; i++) begin
        line[k][8*i +: 8] = 8'((k * 37) + (i * 5) + 11);
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 64; i++) begin
        sum_line[h][8*i +: 8] = line[h][8*i +: 8] + line[h+2][8*i +: 8];
        twice_line[h][8*i +: 8] = sum_line[h][8*i +: 8] + line[h+2][8*i +: 8];
        sum_total = sum_total + 64'(sum_line[h][8*i +: 8]);
        v2_total = v2_total + 64'(line[h+2][8*i +: 8]);
      end
    end
    // lines of v8, v9 (a), v10, v11 (b), v16, v17 (accumulators), two each
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 64; i++) begin
        mac_line[k][8*i +: 8] = 8'((k * 29 + i * 7 + 3) % 251);
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 32; j++) begin
          int unsigned acc;
          acc = mac_line[8 + 2*r + h][16*j +: 16]
              + 8 * mac_line[2*r + h][16*j +: 8] * mac_line[4 + 2*r + h][16*j +: 8];
          mac_result[2*r + h][16*j +: 16] = (acc > 65535) ? 16'hFFFF : 16'(acc);
        end
      end
    end
  end

  function automatic logic [63:0] op_word(input logic [4:0] opcode, input logic [5:0] vd,
                                          input logic [5:0] va, input logic [5:0] vb,
                                          input logic [7:0] tag);
    logic [63:0] w;
    w = '0;
    w[OP_OPCODE_LSB +: 5] = opcode;
    w[OP_VD_LSB +: 6] = vd;
    w[OP_VA_LSB +: 6] = va;
    w[OP_VB_LSB +: 6] = vb;
    w[OP_TAG_LSB +: 8] = tag;
    return w;
  endfunction

  // stimulus changes at the falling edges only
  task automatic send(input logic [63:0] word);
    op_valid = 1'b1;
    op_data = word;
    while (!op_ready) @(negedge core_clk);
    @(negedge core_clk);
    op_valid = 1'b0;
  endtask

  // called at a falling edge of mem_clk
  task automatic push_line(input logic [511:0] data);
    ld_valid = 1'b1;
    ld_data = data;
    while (!ld_ready) @(negedge mem_clk);
    @(negedge mem_clk);
    ld_valid = 1'b0;
  endtask

  // observed outputs
  int           completions = 0;
  logic [7:0]   cmp_tags [40];
  logic [7:0]   expected_tag [38] = '{1, 2, 3, 4, 5, 11, 12, 13, 20, 21, 22, 60, 61, 62, 63, 64, 65,
                                      30, 31, 32, 33, 34, 35, 40, 41, 42, 43, 44, 45, 46, 47,
                                      48, 49, 6, 7, 8, 9, 10};
  logic [3:0]   cmp_statuses [40];
  int           stores = 0;
  logic [511:0] st_lines [12];
  int           reds = 0;
  logic [63:0]  red_values [8];
  logic [7:0]   red_tags [8];

  int core_cycle = 0;
  int accept_cycle [256];
  int done_cycle [256];

  always @(posedge core_clk) begin
    if (!core_rst_n & (op_ready | cmp_valid | red_valid)) begin
      $error("core handshake in reset");
      errors++;
    end
    if (op_valid & op_ready) begin
      accept_cycle[op_data[OP_TAG_LSB +: 8]] = core_cycle;
    end
    if (cmp_valid) begin
      done_cycle[cmp_tag] = core_cycle;
    end
    core_cycle++;
    if (cmp_valid) begin
      if (completions < 40) begin
        cmp_tags[completions] = cmp_tag;
        cmp_statuses[completions] = cmp_status;
      end
      completions++;
    end
    if (red_valid & red_ready) begin
      if (reds < 8) begin
        red_values[reds] = red_data;
        red_tags[reds] = red_tag;
      end
      reds++;
    end
  end

  // handshakes fall with their reset port, before any clock edge
  always @(negedge core_rst_n) begin
    #1;
    if (op_ready | cmp_valid | red_valid) begin
      $error("core handshake high after core_rst_n fell");
      errors++;
    end
  end

  always @(negedge mem_rst_n) begin
    #1;
    if (ld_ready | st_valid) begin
      $error("memory handshake high after mem_rst_n fell");
      errors++;
    end
  end

  // a core reset reaches the memory side within three mem_clk cycles
  int core_reset_edges = 0;

  always @(posedge mem_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if ((!mem_rst_n | (core_reset_edges > 3)) & (ld_ready | st_valid)) begin
      $error("memory handshake in reset");
      errors++;
    end
    if (st_valid & st_ready) begin
      if (stores < 12) begin
        st_lines[stores] = st_data;
      end
      stores++;
    end
  end

  initial begin
    repeat (12) @(negedge mem_clk);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    // leave the abort state, then fill the load buffer
    send({1'b1, 10'd0, 1'b1, 52'd0});
    fork
      begin
        @(negedge mem_clk);
        for (int k = 0; k < 4; k++) begin
          push_line(line[k]);
        end
      end
      begin
        send(op_word(OPC_LOAD, 6'd1, 6'd0, 6'd0, 8'd1));
        send(op_word(OPC_LOAD, 6'd2, 6'd0, 6'd0, 8'd2));
        send(op_word(OPC_ADD, 6'd3, 6'd1, 6'd2, 8'd3));
        send(op_word(OPC_STORE, 6'd0, 6'd3, 6'd0, 8'd4));
        send(op_word(OPC_RED, 6'd0, 6'd3, 6'd0, 8'd5));
      end
    join

    repeat (80) @(negedge core_clk);

    // A dependent ADD issues three cycles before its source is written and
    // reads it through the bypass, so it completes W - 3 cycles after it.
    send(op_word(OPC_ADD, 6'd12, 6'd1, 6'd2, 8'd11));
    send(op_word(OPC_ADD, 6'd13, 6'd12, 6'd2, 8'd12));
    send(op_word(OPC_STORE, 6'd0, 6'd13, 6'd0, 8'd13));
    repeat (30) @(negedge core_clk);
    if (done_cycle[12] - done_cycle[11] != W_SHORT - 3) begin
      $error("dependent ADD completed %0d cycles after its source", done_cycle[12] - done_cycle[11]);
      errors++;
    end

    // completion cycle a + 5 + W + (n - 1) with free registers and nothing in flight
    send(op_word(OPC_MACL, 6'd3, 6'd1, 6'd2, 8'd20));
    repeat (30) @(negedge core_clk);
    send(op_word(OPC_MULL, 6'd5, 6'd1, 6'd2, 8'd21));
    repeat (30) @(negedge core_clk);
    send(op_word(OPC_FMUL, 6'd6, 6'd1, 6'd2, 8'd22));
    repeat (30) @(negedge core_clk);
    if (done_cycle[20] - accept_cycle[20] != 5 + W_SHORT
        || done_cycle[21] - accept_cycle[21] != 5 + W_SHORT
        || done_cycle[22] - accept_cycle[22] != 5 + W_FP32 + 3) begin
      $error("completion latency: MAC %0d, MULL %0d, FMUL %0d", done_cycle[20] - accept_cycle[20],
             done_cycle[21] - accept_cycle[21], done_cycle[22] - accept_cycle[22]);
      errors++;
    end

    // more REDs than the queue holds while red_ready is mostly low
    for (int i = 0; i < 6; i++) begin
      send(op_word(OPC_RED, 6'd0, 6'd2, 6'd0, 8'(60 + i)));
    end
    repeat (120) @(negedge core_clk);

    // G = 2 MAC chain: the first reads its accumulators, the rest chain
    fork
      begin
        @(negedge mem_clk);
        for (int k = 0; k < 12; k++) begin
          push_line(mac_line[k]);
        end
      end
      begin
        send(op_word(OPC_LOAD, 6'd8, 6'd0, 6'd0, 8'd30));
        send(op_word(OPC_LOAD, 6'd9, 6'd0, 6'd0, 8'd31));
        send(op_word(OPC_LOAD, 6'd10, 6'd0, 6'd0, 8'd32));
        send(op_word(OPC_LOAD, 6'd11, 6'd0, 6'd0, 8'd33));
        send(op_word(OPC_LOAD, 6'd16, 6'd0, 6'd0, 8'd34));
        send(op_word(OPC_LOAD, 6'd17, 6'd0, 6'd0, 8'd35));
        send({1'b1, 2'd0, 2'd0, 1'b0, 2'd1, 56'd0});
        for (int i = 0; i < 8; i++) begin
          send(op_word(OPC_MACL, 6'd16, 6'd8, 6'd10, 8'(40 + i)));
        end
        send({1'b1, 2'd0, 2'd0, 1'b0, 2'd0, 56'd0});
        send(op_word(OPC_STORE, 6'd0, 6'd16, 6'd0, 8'd48));
        send(op_word(OPC_STORE, 6'd0, 6'd17, 6'd0, 8'd49));
      end
    join
    repeat (40) @(negedge core_clk);
    for (int i = 1; i < 8; i++) begin
      if (done_cycle[40 + i] != done_cycle[39 + i] + 1) begin
        $error("MAC %0d completed %0d cycles after the one before", i,
               done_cycle[40 + i] - done_cycle[39 + i]);
        errors++;
      end
    end
    for (int h = 0; h < 4; h++) begin
      if (stores >= 6 + h && st_lines[4 + h] !== mac_result[h]) begin
        $error("MAC result line %0d: %h, expected %h", h, st_lines[4 + h], mac_result[h]);
        errors++;
      end
    end

    // memory reset: LOAD aborts until the restart packet
    mem_rst_n = 1'b0;
    repeat (10) @(negedge mem_clk);
    mem_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);
    send(op_word(OPC_LOAD, 6'd4, 6'd0, 6'd0, 8'd6));
    repeat (6) @(negedge core_clk);
    if (ld_ready) begin
      $error("ld_ready in the abort state");
      errors++;
    end
    send({1'b1, 10'd0, 1'b1, 52'd0});
    fork
      begin
        @(negedge mem_clk);
        push_line(line[3]);
        push_line(line[2]);
      end
      begin
        send(op_word(OPC_LOAD, 6'd4, 6'd0, 6'd0, 8'd7));
        send(op_word(OPC_STORE, 6'd0, 6'd4, 6'd0, 8'd8));
      end
    join
    repeat (40) @(negedge core_clk);

    // core reset: everything restarts in the abort state with empty buffers
    core_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    send({1'b1, 10'd0, 1'b1, 52'd0});
    fork
      begin
        @(negedge mem_clk);
        push_line(line[0]);
        push_line(line[1]);
      end
      begin
        send(op_word(OPC_LOAD, 6'd7, 6'd0, 6'd0, 8'd9));
        send(op_word(OPC_STORE, 6'd0, 6'd7, 6'd0, 8'd10));
      end
    join
    repeat (40) @(negedge core_clk);

    if (completions != 38) begin
      $error("%0d completions, expected 38", completions);
      errors++;
    end
    for (int i = 0; i < 38 && i < completions; i++) begin
      if (cmp_tags[i] != expected_tag[i]
          || cmp_statuses[i] != ((expected_tag[i] == 8'd6) ? STATUS_ABORT : STATUS_DONE)) begin
        $error("completion %0d: tag %0d status %0d", i, cmp_tags[i], cmp_statuses[i]);
        errors++;
      end
    end
    if (stores != 12) begin
      $error("%0d store lines, expected 12", stores);
      errors++;
    end
    if (stores == 12 && (st_lines[10] !== line[0] || st_lines[11] !== line[1])) begin
      $error("store lines after the core reset");
      errors++;
    end
    if (stores >= 10 && (st_lines[8] !== line[3] || st_lines[9] !== line[2])) begin
      $error("store lines after the memory reset");
      errors++;
    end
    for (int h = 0; h < 2 && h < stores; h++) begin
      if (st_lines[h] !== sum_line[h]) begin
        $error("store line %0d: %h, expected %h", h, st_lines[h], sum_line[h]);
        errors++;
      end
      if (stores >= 4 && st_lines[2 + h] !== twice_line[h]) begin
        $error("dependent ADD line %0d: %h, expected %h", h, st_lines[2 + h], twice_line[h]);
        errors++;
      end
    end
    // the layout and constraints name the lanes u_lane_0 to u_lane_3
    if ({u_dut.u_lane_0.core_rst_n, u_dut.u_lane_1.core_rst_n,
         u_dut.u_lane_2.core_rst_n, u_dut.u_lane_3.core_rst_n} !== 4'b1111) begin
      $error("lane instances out of reset");
      errors++;
    end
    if (reds != 7) begin
      $error("%0d reduction results, expected 7", reds);
      errors++;
    end
    for (int i = 0; i < 7 && i < reds; i++) begin
      if (red_values[i] !== ((i == 0) ? sum_total : v2_total)
          || red_tags[i] != ((i == 0) ? 8'd5 : 8'(59 + i))) begin
        $error("reduction %0d: value %0d tag %0d", i, red_values[i], red_tags[i]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("valu_top_smoke_tb: 1 passed, 0 failed");
    end else begin
      $display("valu_top_smoke_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $error("timeout");
    $finish;
  end

endmodule
