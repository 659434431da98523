// Completion queue. Each operation takes the next entry at issue with the
// number of reports it expects, and every report lowers that number. The head
// retires into the cmp_* register in the cycle its last report arrives, so
// completions leave in issue order, one a cycle at most.
module valu_completion
  import valu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // allocation
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_index,
  input  logic [1:0]  alloc_thread,
  input  logic [7:0]  alloc_tag,
  input  logic [3:0]  alloc_status,
  input  logic [6:0]  alloc_reports,

  // reports: array 0, array 1, load, store line, reduction
  input  logic [4:0]  rep_valid,
  input  logic [24:0] rep_cq,

  output logic        cmp_valid,
  output logic [1:0]  cmp_thread,
  output logic [7:0]  cmp_tag,
  output logic [3:0]  cmp_status
);

  logic [CQ_DEPTH-1:0] valid;
  logic [1:0]          thread [CQ_DEPTH];
  logic [7:0]          tag [CQ_DEPTH];
  logic [1:0]          status [CQ_DEPTH];
  logic [1:0]          cmp_code;
  logic [6:0]          left [CQ_DEPTH];
  logic [4:0]          head;
  logic [CQ_DEPTH-1:0] done_now;
  logic                retire;

  // entries
  for (genvar e = 0; e < CQ_DEPTH; e++) begin : g_entry
    logic [2:0] hits;
    logic [6:0] left_next;

    always_comb begin
      hits = '0;
      for (int s = 0; s < 5; s++) begin
        hits = hits + 3'(rep_valid[s] & (rep_cq[5*s +: 5] == e));
      end
    end

    assign left_next = left[e] - 7'(hits);
    assign done_now[e] = valid[e] & (left_next == 7'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else if (alloc_valid & (alloc_index == e)) begin
        valid[e] <= 1'b1;
      end else if (retire & (head == e)) begin
        valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid & (alloc_index == e)) begin
        thread[e] <= alloc_thread;
        tag[e] <= alloc_tag;
        status[e] <= alloc_status[1:0];
        left[e] <= alloc_reports;
      end else begin
        left[e] <= left_next;
      end
    end

    // no report for a free entry and none beyond the expected number
    assert property (@(posedge clk) disable iff (!rst_n)
      (hits != 3'd0) |-> (valid[e] & (7'(hits) <= left[e])));
  end

  // in-order retirement
  assign retire = done_now[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      cmp_valid <= 1'b0;
    end else begin
      head <= head + 5'(retire);
      cmp_valid <= retire;
    end
  end

  // Every status code fits in two bits. The fields are reset so that no
  // completion output is unknown after reset, even while cmp_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_thread <= '0;
      cmp_tag <= '0;
      cmp_code <= '0;
    end else if (retire) begin
      cmp_thread <= thread[head];
      cmp_tag <= tag[head];
      cmp_code <= status[head];
    end
  end

  assign cmp_status = {2'b00, cmp_code};

  assert property (@(posedge clk) disable iff (!rst_n) alloc_valid |-> !valid[alloc_index]);
  assert property (@(posedge clk) disable iff (!rst_n) alloc_valid |-> (alloc_status[3:2] == 2'b00));

endmodule
