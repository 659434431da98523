// Store port. The line 0 half leaves at L+4 straight from the bank, and the
// line 1 half waits one cycle in the store register.
module lane_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              store_capture,
  input  logic [1:0]        store_bank,
  input  logic [3:0][255:0] bank_read,
  output logic              std_valid,
  output logic [127:0]      std_data
);

  logic         store_second;
  logic [255:0] store_line;
  logic [127:0] store_high;
  logic         high_clk;
  logic         out_clk;

  assign store_line = bank_read[store_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_second <= 1'b0;
      std_valid <= 1'b0;
    end else begin
      store_second <= store_capture;
      std_valid <= store_capture | store_second;
    end
  end

  // store register
  valu_clock_gate u_high_gate (
    .clk(clk),
    .enable(store_capture),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk)
    store_high <= store_line[255:128];

  // store line half at the pins
  valu_clock_gate u_out_gate (
    .clk(clk),
    .enable(store_capture | store_second),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk)
    std_data <= store_capture ? store_line[127:0] : store_high;

  // A store read never meets the second half of the one before. Like every
  // check in the lane, it judges a cycle only once the lane's reset has
  // acted: a level above drives rst_n from a register, which starts at any
  // value.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  store_reads_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(store_capture && store_second));
`endif

endmodule
