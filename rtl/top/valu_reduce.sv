// Reduction spine. The four lane partials are registered, combined in two
// registered levels and written into a four-entry queue in front of red_*.
// Each RED takes its queue entry at issue, so the combination can look up
// its kind, and the result leaves in issue order.
module valu_reduce
  import valu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // RED from the issue register
  input  logic         issue,
  input  logic [1:0]   issue_thread,
  input  logic [7:0]   issue_tag,
  input  logic [1:0]   issue_kind,
  input  logic         issue_signed,
  input  logic [4:0]   issue_cq,

  // lane partials
  input  logic [3:0]   rdp_valid,
  input  logic [255:0] rdp_data,

  // entry report and credit return
  output logic         report_valid,
  output logic [4:0]   report_cq,
  output logic         credit_return,

  output logic         red_valid,
  output logic [63:0]  red_data,
  output logic [1:0]   red_thread,
  output logic [7:0]   red_tag,
  input  logic         red_ready
);

  function automatic logic [63:0] combine(input logic [63:0] a, input logic [63:0] b,
                                          input logic [1:0] kind, input logic is_signed);
    logic less;
    less = {a[63] ^ is_signed, a[62:0]} < {b[63] ^ is_signed, b[62:0]};
    case (kind)
      RED_MIN: return less ? a : b;
      RED_MAX: return less ? b : a;
      default: return a + b;
    endcase
  endfunction

  // queue entries, booked at issue
  logic [1:0]  meta_thread [4];
  logic [7:0]  meta_tag [4];
  logic [1:0]  meta_kind [4];
  logic        meta_signed [4];
  logic [4:0]  meta_cq [4];
  logic [63:0] entry_data [4];
  logic [3:0]  entry_ready;
  logic [1:0]  book_ptr;
  logic [1:0]  level_ptr;
  logic [1:0]  out_ptr;
  logic        part_valid;

  always_ff @(posedge clk) begin
    if (issue) begin
      meta_thread[book_ptr] <= issue_thread;
      meta_tag[book_ptr] <= issue_tag;
      meta_kind[book_ptr] <= issue_kind;
      meta_signed[book_ptr] <= issue_signed;
      meta_cq[book_ptr] <= issue_cq;
    end
  end

  // spine register
  logic [255:0] part_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= &rdp_valid;
    end
  end

  // The kind is looked up on the way in, one entry ahead when the previous
  // partial is still in the spine register.
  logic [1:0] part_kind;
  logic       part_signed;
  logic [1:0] part_ptr;

  assign part_ptr = level_ptr + 2'(part_valid);

  always_ff @(posedge clk) begin
    if (rdp_valid[0]) begin
      part_data <= rdp_data;
      part_kind <= meta_kind[part_ptr];
      part_signed <= meta_signed[part_ptr];
    end
  end

  // first level
  logic         half_valid;
  logic [127:0] half_data;
  logic [1:0]   half_ptr;
  logic [1:0]   half_kind;
  logic         half_signed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      level_ptr <= '0;
    end else begin
      half_valid <= part_valid;
      level_ptr <= level_ptr + 2'(part_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      half_data[63:0] <= combine(part_data[63:0], part_data[127:64], part_kind, part_signed);
      half_data[127:64] <= combine(part_data[191:128], part_data[255:192], part_kind, part_signed);
      half_ptr <= level_ptr;
      half_kind <= part_kind;
      half_signed <= part_signed;
    end
  end

  // second level into the queue
  logic [63:0] result;

  assign result = combine(half_data[63:0], half_data[127:64], half_kind, half_signed);

  always_ff @(posedge clk) begin
    if (half_valid) begin
      entry_data[half_ptr] <= result;
    end
  end

  // the entry is reported a cycle after its result is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_cq <= meta_cq[half_ptr];
  end

  // output register
  logic out_load;
  logic out_gated_clk;

  assign out_load = entry_ready[out_ptr] & (~red_valid | red_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      book_ptr <= '0;
      out_ptr <= '0;
      entry_ready <= '0;
      red_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      book_ptr <= book_ptr + 2'(issue);
      out_ptr <= out_ptr + 2'(out_load);
      for (int e = 0; e < 4; e++) begin
        if (half_valid & (half_ptr == 2'(e))) begin
          entry_ready[e] <= 1'b1;
        end else if (out_load & (out_ptr == 2'(e))) begin
          entry_ready[e] <= 1'b0;
        end
      end
      if (out_load) begin
        red_valid <= 1'b1;
      end else if (red_ready) begin
        red_valid <= 1'b0;
      end
      credit_return <= red_valid & red_ready;
    end
  end

  valu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    red_data <= entry_data[out_ptr];
  end

  // thread and tag are reset so that they are never unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red_thread <= '0;
      red_tag <= '0;
    end else if (out_load) begin
      red_thread <= meta_thread[out_ptr];
      red_tag <= meta_tag[out_ptr];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) rdp_valid == {4{rdp_valid[0]}});

endmodule
