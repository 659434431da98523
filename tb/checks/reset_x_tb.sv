// Control outputs after a reset from all-X
`timescale 1ps/1ps
module reset_x_tb;
  localparam int ResetCycles = 10;
  localparam int IdleCycles = 60;
  localparam time CoreHalf = 370;
  localparam time MemHalf = 500;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  bit core_running = 1'b0;
  bit mem_running = 1'b0;
  int core_cycle = 0;
  int mem_cycle = 0;
  int failures = 0;

  always #CoreHalf core_clk = ~core_clk;
  always #MemHalf mem_clk = ~mem_clk;

// VALU_LANE picks the lane, else the top
`ifdef VALU_LANE
  logic std_valid;
  logic rdp_valid;
  logic [2:0] wbk_valid;

  valu_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .iss_rd_en('0),
    .iss_rd_reg_a('0),
    .iss_rd_reg_b('0),
    .iss_rd_reg_d('0),
    .iss_fire('0),
    .iss_op('0),
    .iss_high('0),
    .iss_ew('0),
    .iss_signed('0),
    .iss_sat('0),
    .iss_redkind('0),
    .iss_chain('0),
    .iss_sub('0),
    .iss_wr_reg('0),
    .iss_cq('0),
    .iss_st_valid(1'b0),
    .iss_st_reg('0),
    .ldw_valid(1'b0),
    .ldw_reg('0),
    .ldw_half(1'b0),
    .ldw_cq('0),
    .ldw_data('0),
    .std_valid(std_valid),
    .std_data(),
    .rdp_valid(rdp_valid),
    .rdp_data(),
    .wbk_valid(wbk_valid),
    .wbk_reg(),
    .wbk_cq(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );
`else
  logic op_ready;
  logic cmp_valid;
  logic [1:0] cmp_thread;
  logic [7:0] cmp_tag;
  logic [3:0] cmp_status;
  logic red_valid;
  logic [1:0] red_thread;
  logic [7:0] red_tag;
  logic ld_ready;
  logic st_valid;

  valu_top dut (
    .core_clk(core_clk),
    .mem_clk(mem_clk),
    .core_rst_n(core_rst_n),
    .mem_rst_n(mem_rst_n),
    .op_valid(1'b0),
    .op_data(64'd0),
    .op_ready(op_ready),
    .cmp_valid(cmp_valid),
    .cmp_thread(cmp_thread),
    .cmp_tag(cmp_tag),
    .cmp_status(cmp_status),
    .red_valid(red_valid),
    .red_data(),
    .red_thread(red_thread),
    .red_tag(red_tag),
    .red_ready(1'b1),
    .ld_valid(1'b0),
    .ld_data(512'd0),
    .ld_ready(ld_ready),
    .st_valid(st_valid),
    .st_data(),
    .st_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );
`endif

  // count per output
  int judged [string];
  int unknown [string];
  int first [string];
  string clock_of [string];

  task automatic judge(string name, logic [63:0] value, string clock, int cycle);
    if (!judged.exists(name)) begin
      judged[name] = 0;
      unknown[name] = 0;
      clock_of[name] = clock;
    end
    judged[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        first[name] = cycle;
      unknown[name]++;
    end
  endtask

  // release, each reset on its own clock
  initial begin
    repeat (ResetCycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_running = 1'b1;
  end

  initial begin
    repeat (ResetCycles) @(posedge mem_clk);
    @(negedge mem_clk);
    mem_rst_n = 1'b1;
    mem_running = 1'b1;
  end

  // core domain outputs
  always @(negedge core_clk) begin
    if (core_running) begin
      core_cycle++;
`ifdef VALU_LANE
      judge("std_valid", std_valid, "core_clk", core_cycle);
      judge("rdp_valid", rdp_valid, "core_clk", core_cycle);
      judge("wbk_valid", wbk_valid, "core_clk", core_cycle);
`else
      judge("op_ready", op_ready, "core_clk", core_cycle);
      judge("cmp_valid", cmp_valid, "core_clk", core_cycle);
      judge("cmp_thread", cmp_thread, "core_clk", core_cycle);
      judge("cmp_tag", cmp_tag, "core_clk", core_cycle);
      judge("cmp_status", cmp_status, "core_clk", core_cycle);
      judge("red_valid", red_valid, "core_clk", core_cycle);
      judge("red_thread", red_thread, "core_clk", core_cycle);
      judge("red_tag", red_tag, "core_clk", core_cycle);
`endif
    end
  end

`ifndef VALU_LANE
  // memory domain outputs
  always @(negedge mem_clk) begin
    if (mem_running) begin
      mem_cycle++;
      judge("ld_ready", ld_ready, "mem_clk", mem_cycle);
      judge("st_valid", st_valid, "mem_clk", mem_cycle);
    end
  end
`endif

  initial begin
    wait (core_running && mem_running);
    repeat (IdleCycles) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    foreach (judged[name]) begin
      if (unknown[name] == 0) begin
        $display("PASS %s: known in all %0d %s cycles after the release", name, judged[name], clock_of[name]);
      end else begin
        failures++;
        $display("FAIL %s: unknown in %0d of %0d %s cycles after the release, first in cycle %0d",
                 name, unknown[name], judged[name], clock_of[name], first[name]);
      end
    end
    $display("reset_x: %0d passed, %0d failed", judged.size() - failures, failures);
    if (failures > 0 || judged.size() == 0)
      $error("reset_x: %0d outputs unknown after the release", failures);
    $finish;
  end
endmodule
