// Bank reads of a lane against the reads scheduled at its pins
module valu_lane_reads
  import valu_pkg::*;
(
  input logic                     core_clk,
  input logic                     core_rst_n,
  input logic [3*LANE_ARRAYS-1:0] iss_rd_en,
  input logic [8*LANE_ARRAYS-1:0] iss_rd_reg_a,
  input logic [8*LANE_ARRAYS-1:0] iss_rd_reg_b,
  input logic [8*LANE_ARRAYS-1:0] iss_rd_reg_d,
  input logic                     iss_st_valid,
  input logic [7:0]               iss_st_reg
);

  // banks asked for at the pins
  logic [3:0] requested;
  logic [7:0] slot_reg;

  always_comb begin
    requested = '0;
    for (int a = 0; a < LANE_ARRAYS; a++)
      for (int slot = 0; slot < 3; slot++) begin
        case (slot)
          0: slot_reg = iss_rd_reg_a[8*a +: 8];
          1: slot_reg = iss_rd_reg_b[8*a +: 8];
          default: slot_reg = iss_rd_reg_d[8*a +: 8];
        endcase
        if (iss_rd_en[3*a+slot])
          requested[slot_reg[1:0]] = 1'b1;
      end
    if (iss_st_valid)
      requested[iss_st_reg[1:0]] = 1'b1;
  end

  // A request at the pins in cycle L reads its bank in L + 2. The lane's
  // reset clears both stages, as it clears the boundary and address
  // registers.
  logic [3:0] scheduled_q1;
  logic [3:0] scheduled;
  logic       reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    scheduled_q1 <= core_rst_n ? requested : '0;
    scheduled <= core_rst_n ? scheduled_q1 : '0;
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  // every macro of a bank reads only in a cycle with a scheduled read
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic read_enable;

      assign read_enable = u_regfile.gen_bank[bank].gen_slice[slice].u_ram.u_macro.ren_in;

      read_scheduled: assert property (@(posedge core_clk) disable iff (!reset_seen)
        read_enable |-> scheduled[bank])
        else $error("bank %0d slice %0d read enable high with no read scheduled", bank, slice);
    end
  end

endmodule

bind valu_lane valu_lane_reads u_reads (.*);
