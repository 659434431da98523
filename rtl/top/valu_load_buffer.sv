// Load line buffer: written on mem_clk from ld_*, read on core_clk by LOAD.
// Both pointers cross as Gray code. A LOAD books its two lines when it
// starts, so lines_ready counts lines that no started LOAD has booked.
module valu_load_buffer
  import valu_pkg::*;
(
  input  logic         test_enable,

  // memory side
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         core_in_reset,
  input  logic         load_enable,
  input  logic         ld_valid,
  input  logic [511:0] ld_data,
  output logic         ld_ready,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_in_reset,
  input  logic         load_start,
  input  logic         read_valid,
  input  logic         read_half,
  output logic [511:0] read_data,
  output logic         lines_ready,
  output logic         empty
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

  // memory side: input register and pointer
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_gated_clk;
  logic         accept;
  logic [6:0]   read_gray_sync;
  logic [6:0]   read_seen;
  logic [6:0]   fill;
  logic [6:0]   write_next;

  assign accept = ld_valid & ld_ready;

  valu_sync #(.STAGES(3), .WIDTH(7)) u_read_sync (
    .clk(mem_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign fill = write_ptr + 7'(in_valid) - read_seen;
  assign write_next = write_ptr + 7'(in_valid);

  always_ff @(posedge mem_clk) begin
    read_seen <= from_gray(read_gray_sync);
  end

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      in_valid <= 1'b0;
      ld_ready <= 1'b0;
      write_ptr <= '0;
      write_gray_low <= '0;
    end else if (core_in_reset) begin
      in_valid <= 1'b0;
      ld_ready <= 1'b0;
      write_ptr <= read_seen;
      write_gray_low <= to_gray_low(read_seen);
    end else begin
      in_valid <= accept;
      ld_ready <= load_enable & (accept ? (fill < 7'd63) : (fill != 7'd64));
      write_ptr <= write_next;
      write_gray_low <= to_gray_low(write_next);
    end
  end

  valu_clock_gate u_in_gate (
    .clk(mem_clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(in_gated_clk)
  );

  always_ff @(posedge in_gated_clk) begin
    in_data <= ld_data;
  end

  // core side: booking and read pointers
  logic [6:0] write_gray_sync;
  logic [6:0] write_seen;
  logic [6:0] booked;
  logic       copy_ok;

  valu_sync #(.STAGES(3), .WIDTH(7)) u_write_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // The read pointer must not move under a LOAD between its two reads.
  assign copy_ok = ~load_start & ~(read_valid & ~read_half);

  always_ff @(posedge core_clk) begin
    write_seen <= from_gray(write_gray_sync);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      booked <= '0;
      read_ptr <= '0;
      read_gray_low <= '0;
      lines_ready <= 1'b0;
      empty <= 1'b0;
    end else begin
      if (mem_in_reset) begin
        booked <= write_seen;
      end else if (load_start) begin
        booked <= booked + 7'd2;
      end
      if (mem_in_reset & copy_ok) begin
        read_ptr <= write_seen;
        read_gray_low <= to_gray_low(write_seen);
      end else if (read_valid) begin
        read_ptr <= read_ptr + 7'd1;
        read_gray_low <= to_gray_low(read_ptr + 7'd1);
      end
      lines_ready <= ~mem_in_reset & ((write_seen - booked) >= 7'd2) & (write_seen - booked <= 7'd64);
      empty <= ~mem_in_reset & (write_seen == read_ptr);
    end
  end

  // The reset's assertion reaches the clears above at any point of the clock,
  // so they may take it on different edges, or go metastable, for one edge.
  // The same level holds off every macro write from the first edge at which
  // the reset is asserted, and the core domain acts on no pointer change of
  // that edge before mem_in_reset.
  logic write_enable;

  assign write_enable = in_valid & mem_rst_n;

  // line storage
  for (genvar i = 0; i < 8; i++) begin : g_ram
    valu_buffer_ram u_ram (
      .rclk(core_clk),
      .ren_in(read_valid),
      .raddr_in(read_ptr[5:0]),
      .rdata_out(read_data[64*i +: 64]),
      .wclk(mem_clk),
      .wen_in(write_enable),
      .waddr_in(write_ptr[5:0]),
      .wdata_in(in_data[64*i +: 64]),
      .wmask_in({64{1'b1}})
    );
  end

endmodule
