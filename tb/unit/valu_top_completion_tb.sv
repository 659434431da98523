`timescale 1ps/1ps

// Completion queue on its own: in-order retirement, same-cycle retirement
// on the last report, zero-report entries and a full queue.
module valu_top_completion_tb;
  import valu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #370 clk = ~clk;

  logic        alloc_valid = 1'b0;
  logic [4:0]  alloc_index = '0;
  logic [1:0]  alloc_thread = '0;
  logic [7:0]  alloc_tag = '0;
  logic [3:0]  alloc_status = '0;
  logic [6:0]  alloc_reports = '0;
  logic [4:0]  rep_valid = '0;
  logic [24:0] rep_cq = '0;
  logic        cmp_valid;
  logic [1:0]  cmp_thread;
  logic [7:0]  cmp_tag;
  logic [3:0]  cmp_status;

  valu_completion u_dut (
    .clk(clk), .rst_n(rst_n),
    .alloc_valid(alloc_valid), .alloc_index(alloc_index), .alloc_thread(alloc_thread),
    .alloc_tag(alloc_tag), .alloc_status(alloc_status), .alloc_reports(alloc_reports),
    .rep_valid(rep_valid), .rep_cq(rep_cq),
    .cmp_valid(cmp_valid), .cmp_thread(cmp_thread), .cmp_tag(cmp_tag), .cmp_status(cmp_status)
  );

  int errors = 0;
  int cyc = 0;
  int seen = 0;
  logic [7:0] seen_tag [64];
  int seen_cyc [64];

  always @(posedge clk) begin
    if (cmp_valid) begin
      seen_tag[seen] = cmp_tag;
      seen_cyc[seen] = cyc;
      seen++;
    end
    cyc++;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  logic [4:0] next_entry = '0;

  // stimulus changes at the falling edge only
  task automatic allocate(input logic [7:0] tag, input logic [6:0] reports,
                          output logic [4:0] entry);
    entry = next_entry;
    alloc_index = next_entry;
    next_entry = next_entry + 5'd1;
    alloc_valid = 1'b1;
    alloc_tag = tag;
    alloc_thread = tag[1:0];
    alloc_status = (reports == 0) ? STATUS_ILLEGAL : STATUS_DONE;
    alloc_reports = reports;
    @(negedge clk);
    alloc_valid = 1'b0;
  endtask

  task automatic report(input int source, input logic [4:0] entry);
    rep_valid[source] = 1'b1;
    rep_cq[5*source +: 5] = entry;
  endtask

  logic [4:0] e1, e2, e3;
  int mark;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // an entry with no reports completes two cycles after allocation
    mark = cyc;
    allocate(8'd1, 7'd0, e1);
    repeat (2) @(negedge clk);
    check(seen == 1 && seen_tag[0] == 8'd1 && seen_cyc[0] == mark + 2, "zero-report entry");

    // a younger entry done first waits for the older one
    allocate(8'd2, 7'd2, e1);
    allocate(8'd3, 7'd1, e2);
    report(2, e2);
    @(negedge clk);
    rep_valid = '0;
    repeat (3) @(negedge clk);
    check(seen == 1, "younger entry retired early");

    // two reports in one cycle, then the last one retires in its own cycle
    report(0, e1);
    mark = cyc;
    @(negedge clk);
    rep_valid = '0;
    @(negedge clk);
    report(1, e1);
    mark = cyc;
    @(negedge clk);
    rep_valid = '0;
    check(cmp_valid && cmp_tag == 8'd2 && cmp_status == STATUS_DONE, "retirement on the last report");
    @(negedge clk);
    check(cmp_valid && cmp_tag == 8'd3, "next entry right behind");
    @(negedge clk);

    // 32 entries fill the queue
    for (int i = 0; i < 32; i++) begin
      allocate(8'(100 + i), 7'd1, e3);
    end
    for (int i = 0; i < 32; i++) begin
      report(3, 5'(e3 + 1 + i));
      @(negedge clk);
      rep_valid = '0;
    end
    repeat (3) @(negedge clk);
    check(seen == 35 && seen_tag[34] == 8'd131, "all entries retired in order");

    if (errors == 0) begin
      $display("valu_top_completion_tb: 1 passed, 0 failed");
    end else begin
      $display("valu_top_completion_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
