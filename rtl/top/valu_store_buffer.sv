// Store line buffer: written on core_clk from the lanes, read on mem_clk
// onto st_*. The read side keeps up to two lines in registers behind the
// macro so that a line can leave in every mem_clk cycle.
module valu_store_buffer
  import valu_pkg::*;
(
  input  logic         test_enable,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_in_reset,
  input  logic         store_start,
  input  logic         line_valid,
  input  logic [511:0] line_data,
  output logic         room,
  output logic         empty,

  // memory side
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         core_in_reset,
  output logic         st_valid,
  output logic [511:0] st_data,
  input  logic         st_ready
);

  // Gray code of a pointer, less its top bit
  function automatic logic [5:0] to_gray_low(input logic [6:0] value);
    return value[5:0] ^ value[6:1];
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // The top Gray bit equals the top pointer bit, so only the rest is stored.
  logic [6:0] write_ptr;
  logic [5:0] write_gray_low;
  logic [6:0] write_gray;
  logic [6:0] read_ptr;
  logic [5:0] read_gray_low;
  logic [6:0] read_gray;

  assign write_gray = {write_ptr[6], write_gray_low};
  assign read_gray = {read_ptr[6], read_gray_low};

  // core side: booking and write pointers
  logic [6:0] read_gray_sync;
  logic [6:0] read_seen;
  logic [6:0] booked;
  logic       write_en;

  valu_sync #(.STAGES(3), .WIDTH(7)) u_read_sync (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // Lines arriving while the memory side is in reset are dropped. A core
  // reset's assertion reaches the clears below and the store delay line at
  // any point of the clock, and they may take it on different edges. The same
  // level holds off the write from the first edge at which the reset is
  // asserted.
  assign write_en = line_valid & ~mem_in_reset & core_rst_n;

  always_ff @(posedge core_clk) begin
    read_seen <= from_gray(read_gray_sync);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      booked <= '0;
      write_ptr <= '0;
      write_gray_low <= '0;
      room <= 1'b0;
      empty <= 1'b0;
    end else begin
      if (mem_in_reset) begin
        booked <= read_seen;
        write_ptr <= read_seen;
        write_gray_low <= to_gray_low(read_seen);
      end else begin
        if (store_start) begin
          booked <= booked + 7'd2;
        end
        if (line_valid) begin
          write_ptr <= write_ptr + 7'd1;
          write_gray_low <= to_gray_low(write_ptr + 7'd1);
        end
      end
      room <= ~mem_in_reset & (booked - read_seen <= 7'd62);
      empty <= ~mem_in_reset & (booked == read_seen);
    end
  end

  // memory side: read pointer and output registers
  logic [6:0]   write_gray_sync;
  logic [6:0]   write_seen;
  logic         pending;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [511:0] macro_data;
  logic [1:0]   held;
  logic         fetch;
  logic         fetch_if_ready;
  logic         fetch_if_held;
  logic         out_load;
  logic         flush;

  valu_sync #(.STAGES(3), .WIDTH(7)) u_write_sync (
    .clk(mem_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  always_ff @(posedge mem_clk) begin
    write_seen <= from_gray(write_gray_sync);
  end

  // Fetch a line whenever it still fits into the two registers after the
  // line in the macro output has landed. st_ready arrives late and only
  // picks between the two answers.
  assign held = 2'(st_valid) + 2'(skid_valid) + 2'(pending);
  assign out_load = ~st_valid | st_ready;
  assign flush = core_in_reset;
  assign fetch_if_ready = ~flush & (write_seen != read_ptr) & ((held <= 2'd1) | ((held == 2'd2) & st_valid));
  assign fetch_if_held = ~flush & (write_seen != read_ptr) & (held <= 2'd1);
  assign fetch = st_ready ? fetch_if_ready : fetch_if_held;

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      read_ptr <= '0;
      read_gray_low <= '0;
      pending <= 1'b0;
      skid_valid <= 1'b0;
      st_valid <= 1'b0;
    end else if (flush) begin
      read_ptr <= write_seen;
      read_gray_low <= to_gray_low(write_seen);
      pending <= 1'b0;
      skid_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr <= read_ptr + 7'd1;
        read_gray_low <= to_gray_low(read_ptr + 7'd1);
      end
      pending <= fetch;
      if (out_load) begin
        st_valid <= skid_valid | pending;
        skid_valid <= skid_valid & pending;
      end else begin
        skid_valid <= skid_valid | pending;
      end
    end
  end

  logic out_gated_clk;
  logic skid_gated_clk;

  valu_clock_gate u_out_gate (
    .clk(mem_clk),
    .enable(out_load & (skid_valid | pending)),
    .test_enable(test_enable),
    .gated_clk(out_gated_clk)
  );

  valu_clock_gate u_skid_gate (
    .clk(mem_clk),
    .enable(pending & (skid_valid | ~out_load)),
    .test_enable(test_enable),
    .gated_clk(skid_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    st_data <= skid_valid ? skid_data : macro_data;
  end

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= macro_data;
  end

  // line storage
  for (genvar i = 0; i < 8; i++) begin : g_ram
    valu_buffer_ram u_ram (
      .rclk(mem_clk),
      .ren_in(fetch),
      .raddr_in(read_ptr[5:0]),
      .rdata_out(macro_data[64*i +: 64]),
      .wclk(core_clk),
      .wen_in(write_en),
      .waddr_in(write_ptr[5:0]),
      .wdata_in(line_data[64*i +: 64]),
      .wmask_in({64{1'b1}})
    );
  end

  // a landing line always finds a free register
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n) !(pending & skid_valid & ~out_load));

endmodule
