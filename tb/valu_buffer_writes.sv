// Line buffer macro writes against the reset of their write domain
module valu_buffer_writes #(
  parameter string BUFFER = "load"
) (
  input logic clk,
  input logic rst_n,
  input logic line_in
);

  // The input stage is unknown until the first reset has cleared it.
  logic armed = 1'b0;
  int   held_off = 0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1)
      armed <= 1'b1;
    if (armed && line_in === 1'b1 && rst_n === 1'b0)
      held_off <= held_off + 1;
  end

  for (genvar i = 0; i < 8; i++) begin : g_macro
    logic write_enable;

    assign write_enable = g_ram[i].u_ram.wen_in;

    no_write_in_reset: assert property (@(posedge clk) disable iff (!armed)
      !(write_enable && !rst_n))
      else $error("%s buffer macro %0d written at a write clock edge in reset", BUFFER, i);
  end

  final
    $display("%s buffer: %0d write clock edges in reset with a line at the macro input",
             BUFFER, held_off);

endmodule

bind valu_load_buffer valu_buffer_writes #(.BUFFER("load")) u_writes (
  .clk(mem_clk),
  .rst_n(mem_rst_n),
  .line_in(in_valid)
);

bind valu_store_buffer valu_buffer_writes #(.BUFFER("store")) u_writes (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .line_in(line_valid)
);
