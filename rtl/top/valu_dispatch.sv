// Operation intake: skid buffer, per-thread configuration and packet decode.
// The word at the front (skid entry first, else the input port) is decoded
// with its thread's configuration and loaded into the output register, which
// the sequencer holds until it has issued the whole operation. Configuration
// packets are applied at the front and never reach the sequencer; restart
// packets go down like operations so that they meet issue in stream order.
// Each restart also carries whether a memory reset came after it was taken,
// since it answers only the resets before that.
module valu_dispatch
  import valu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,

  input  logic        take,
  input  logic        mem_in_reset,

  output logic        d_valid,
  output logic        d_restart,
  output logic        d_restart_aged,
  output logic        d_restart_stale,
  output logic [1:0]  d_thread,
  output logic        d_single,
  output logic        d_multi,
  output logic        d_red,
  output logic        d_load,
  output logic        d_store,
  output logic        d_illegal,
  output logic [3:1]  d_overlap,
  output logic        d_mac,
  output logic        d_swap,
  output logic [1:0]  d_arr_en,
  output logic [5:0]  d_need,
  output logic [2:0]  d_aop,
  output logic        d_high,
  output logic [1:0]  d_ew,
  output logic        d_signed,
  output logic        d_sat,
  output logic [1:0]  d_redkind,
  output logic [5:0]  d_va,
  output logic [5:0]  d_vb,
  output logic [5:0]  d_vd,
  output logic [5:0]  d_va_next,
  output logic [5:0]  d_vb_next,
  output logic [5:0]  d_vd_next,
  output logic [63:0] d_va_hot,
  output logic [63:0] d_vd_hot,
  output logic [255:0] d_rest_mask,
  output logic [7:0]  d_tag,
  output logic [1:0]  d_group,
  output logic [1:0]  d_part_pairs,
  output logic [4:0]  d_wsel
);

  // skid buffer
  logic         skid_valid;
  logic [63:30] skid_data;
  logic        front_valid;
  logic [63:0] front;
  logic        front_config;
  logic        out_free;
  logic        consume;

  assign front_valid = skid_valid | (op_valid & op_ready);
  assign front = skid_valid ? {skid_data, 30'd0} : op_data;
  assign front_config = front[OP_CLASS_BIT] & ~front[CFG_RESTART_BIT];
  assign out_free = ~d_valid | take;
  assign consume = front_valid & (front_config | out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      skid_valid <= front_valid & ~consume;
      op_ready <= ~(front_valid & ~consume);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= op_data[63:30];
    end
  end

  // Age of the words in the skid and output registers, in core edges since
  // they were taken, up to 2, and whether a memory reset came after that. A
  // memory reset that fell before the edge that took a word reaches
  // mem_in_reset at the second edge after it at the latest, and a later one
  // from the third on. So a reset first seen while a word is two edges old
  // came after the word, and a restart issues only from one edge old on, once
  // every reset before it can be seen.
  logic       reset_seen_q;
  logic       reset_new;
  logic [1:0] skid_age;
  logic       skid_stale;
  logic [1:0] out_age;
  logic       out_stale;

  assign reset_new = mem_in_reset & ~reset_seen_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= mem_in_reset;
    if (!skid_valid) begin
      skid_age <= 2'd0;
      skid_stale <= 1'b0;
    end else begin
      skid_age <= (skid_age == 2'd2) ? 2'd2 : skid_age + 2'd1;
      skid_stale <= skid_stale | (reset_new & (skid_age == 2'd2));
    end
    if (!out_free) begin
      out_age <= (out_age == 2'd2) ? 2'd2 : out_age + 2'd1;
      out_stale <= out_stale | (reset_new & (out_age == 2'd2));
    end else if (skid_valid) begin
      out_age <= (skid_age == 2'd2) ? 2'd2 : skid_age + 2'd1;
      out_stale <= skid_stale | (reset_new & (skid_age == 2'd2));
    end else begin
      out_age <= 2'd0;
      out_stale <= 1'b0;
    end
  end

  assign d_restart_aged = out_age != 2'd0;
  assign d_restart_stale = out_stale;

  // per-thread configuration, with the element width kept one-hot beside it
  logic [1:0]  thread;
  logic [7:0]  config_packet;
  logic [11:0] config_entry;
  logic [11:0] config_q [THREADS];

  // Reset opens every gate and writes the defaults through the data.
  assign thread = front[OP_THREAD_LSB +: 2];
  assign config_packet = rst_n ? front[CFG_EW_LSB+1:CFG_REDKIND_LSB] : 8'd0;
  assign config_entry = {4'b0001 << config_packet[7:6], config_packet};

  for (genvar t = 0; t < THREADS; t++) begin : g_config
    logic        write;
    logic        gated_clk;
    logic [11:0] value;

    assign write = (consume & front_config & (thread == t)) | ~rst_n;

    valu_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= config_entry;
    end

    assign config_q[t] = value;
  end

  // Decode in two halves that meet late: the opcode classes from the word,
  // and the width-dependent choices from the selected configuration.
  logic [4:0]  opcode;
  logic [11:0] cfg;
  logic [1:0]  ew;
  logic        is_addsub;
  logic        is_mul;
  logic        is_mac;
  logic        is_fp;
  logic        is_red;
  logic        is_load;
  logic        is_store;
  logic        mul_ok;
  logic        mul_multi;
  logic        mul_quarter;
  logic [4:0]  addsub_wsel;
  logic [4:0]  mul_wsel;
  logic        legal;
  logic        multi;
  logic        single;
  logic [1:0]  part_pairs;
  logic [4:0]  wsel;
  logic [2:0]  aop;

  assign opcode = front[OP_OPCODE_LSB +: 5];
  assign is_addsub = (opcode == OPC_ADD) | (opcode == OPC_SUB);
  assign is_mul = (opcode == OPC_MULL) | (opcode == OPC_MULH);
  assign is_mac = (opcode == OPC_MACL) | (opcode == OPC_MACH);
  assign is_fp = (opcode == OPC_FADD) | (opcode == OPC_FSUB) | (opcode == OPC_FMUL);
  assign is_red = opcode == OPC_RED;
  assign is_load = opcode == OPC_LOAD;
  assign is_store = opcode == OPC_STORE;

  assign cfg = config_q[thread];
  assign ew = cfg[7:6];
  assign mul_ok = ~cfg[8 + EW_64];
  assign mul_multi = ~cfg[8 + EW_8];
  assign mul_quarter = cfg[8 + EW_32];

  // write-back latency, one-hot over W = 7 to 11
  assign addsub_wsel = {1'b0, cfg[8 + EW_64], 1'b0, cfg[8 + EW_32], ~cfg[7]};
  assign mul_wsel = {2'b00, cfg[8 + EW_32], cfg[8 + EW_16], ~(cfg[7] ^ cfg[6])};

  // Grouped sources may meet the destination range only at the same index.
  // The distance is taken both ways, so that d > 64 - G becomes a second
  // d < G test. The test is made for every group size, and the sequencer
  // picks the answer by the thread's size: the configuration select comes
  // too late after the op_data port to join here. A group of one never
  // overlaps, so its flag is not kept.
  logic       grouped;
  logic [3:0] overlap_of_size;

  // (a - b) mod 64 lies in 1 to 2^size - 1. The low three bits are
  // subtracted on their own and the upper three only compared, equal or one
  // apart by the borrow, which is far shorter than a 6-bit subtraction.
  function automatic logic near_above(input logic [5:0] a, input logic [5:0] b, input int size);
    logic       borrow;
    logic [2:0] low;
    logic       upper_match;
    borrow = a[2:0] < b[2:0];
    low = a[2:0] - b[2:0];
    upper_match = borrow ? (a[5:3] == b[5:3] + 3'd1) : (a[5:3] == b[5:3]);
    return upper_match & ((low >> size) == 3'd0) & (a != b);
  endfunction

  assign grouped = is_addsub | is_mul | is_mac | is_fp;

  for (genvar g = 0; g < 4; g++) begin : g_overlap
    logic [5:0] va;
    logic [5:0] vb;
    logic [5:0] vd;

    assign va = front[OP_VA_LSB +: 6];
    assign vb = front[OP_VB_LSB +: 6];
    assign vd = front[OP_VD_LSB +: 6];
    assign overlap_of_size[g] = near_above(va, vd, g) | near_above(vd, va, g)
                              | near_above(vb, vd, g) | near_above(vd, vb, g);
  end

  assign legal = is_addsub | (is_mul & mul_ok) | is_mac | is_fp | is_red | is_load | is_store;
  assign multi = is_fp | (is_mul & mul_multi & mul_ok);
  assign single = is_addsub | is_mac | (is_mul & ~mul_multi);

  // Registers for the scoreboard check: va and vd one-hot, and every other
  // register that a grouped operation reads or writes, for each group size.
  // The first destinations vd and vd + 1 stay out of the masks, because a
  // chained MAC is excused from them. The sequencer picks the mask by the
  // class and the thread's group size, so that neither select lies on this
  // port path.
  logic [63:0]  va_hot;
  logic [63:0]  vd_hot;
  logic [255:0] rest_mask;

  // Registers first to first + count - 1, modulo 64, for a count of up to
  // eight. The range covers at most two blocks of eight registers, so it is
  // built from a block decode and two small masks within the block, which
  // keeps it short after the op_data port.
  function automatic logic [63:0] range_mask(input logic [5:0] first, input logic [3:0] count);
    logic [3:0]  end_low;
    logic [7:0]  this_block;
    logic [7:0]  next_block;
    logic [7:0]  block_hot;
    logic [63:0] mask;
    end_low = {1'b0, first[2:0]} + count;
    for (int l = 0; l < 8; l++) begin
      this_block[l] = (l >= first[2:0]) & (4'(l) < end_low);
      next_block[l] = 4'(l + 8) < end_low;
    end
    block_hot = 8'd1 << first[5:3];
    for (int h = 0; h < 8; h++) begin
      for (int l = 0; l < 8; l++) begin
        mask[8*h+l] = (block_hot[h] & this_block[l]) | (block_hot[(h+7)%8] & next_block[l]);
      end
    end
    return mask;
  endfunction

  logic [63:0] va_range [4];
  logic [63:0] vb_range [4];
  logic [63:0] vd_range [4];

  for (genvar g = 0; g < 4; g++) begin : g_range
    assign va_range[g] = range_mask(front[OP_VA_LSB +: 6], 4'd1 << g);
    assign vb_range[g] = range_mask(front[OP_VB_LSB +: 6], 4'd1 << g);
    assign vd_range[g] = range_mask(front[OP_VD_LSB +: 6], 4'd1 << g);
    assign rest_mask[64*g +: 64] = va_range[g] | vb_range[g] | (vd_range[g] & ~vd_range[1]);
  end

  assign va_hot = va_range[0];
  assign vd_hot = vd_range[0];

  // pairs per register, minus one: 1 at s = 16, 2 at s = 32, 4 for FP32
  assign part_pairs = {is_fp, is_fp | (is_mul & mul_quarter)};

  assign wsel = ({5{is_fp}} & 5'b10000)
              | ({5{is_addsub}} & addsub_wsel)
              | ({5{is_mul}} & mul_wsel)
              | ({5{~is_fp & ~is_addsub & ~is_mul}} & 5'b00001);

  always_comb begin
    case (opcode)
      OPC_SUB: aop = AOP_SUB;
      OPC_MULL, OPC_MULH: aop = AOP_MUL;
      OPC_MACL, OPC_MACH: aop = AOP_MAC;
      OPC_FADD: aop = AOP_FADD;
      OPC_FSUB: aop = AOP_FSUB;
      OPC_FMUL: aop = AOP_FMUL;
      OPC_RED: aop = AOP_RED;
      default: aop = AOP_ADD;
    endcase
  end

  // Arrays of the operation and the operand slots each needs (slot 3a + s,
  // s = A, B, D). A single-part pair puts the even register on array 0.
  logic       swap;
  logic [1:0] arr_en;
  logic [5:0] need;

  assign swap = single & front[OP_VD_LSB];

  always_comb begin
    if (is_red) begin
      arr_en = 2'b01;
    end else if (single & (cfg[4:3] == 2'd0)) begin
      arr_en = front[OP_VD_LSB] ? 2'b10 : 2'b01;
    end else begin
      arr_en = 2'b11;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_need
    assign need[3*a] = arr_en[a];
    assign need[3*a+1] = arr_en[a] & ~is_red;
    assign need[3*a+2] = arr_en[a] & is_mac;
  end

  // output register
  logic part_quarter;

  // FP32 is the only class with four pairs a register and with W = 11
  assign d_part_pairs = {d_wsel[4], part_quarter};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (out_free) begin
      d_valid <= consume & ~front_config;
    end
  end

  // The output register loads through a clock gate: out_free comes late
  // from the issue decision and would otherwise select at every one of its
  // several hundred flops.
  logic out_gated_clk;

  valu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_free),
    .test_enable(test_enable),
    .gated_clk(out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    d_restart <= front[OP_CLASS_BIT];
    d_thread <= thread;
    d_single <= ~front[OP_CLASS_BIT] & single;
    d_multi <= ~front[OP_CLASS_BIT] & multi;
    d_red <= ~front[OP_CLASS_BIT] & is_red;
    d_load <= ~front[OP_CLASS_BIT] & is_load;
    d_store <= ~front[OP_CLASS_BIT] & is_store;
    d_illegal <= ~front[OP_CLASS_BIT] & ~legal;
    d_overlap <= {3{~front[OP_CLASS_BIT] & grouped}} & overlap_of_size[3:1];
    d_mac <= is_mac;
    d_swap <= swap;
    d_arr_en <= arr_en;
    d_need <= need;
    d_aop <= aop;
    d_high <= (opcode == OPC_MULH) | (opcode == OPC_MACH);
    d_ew <= ew;
    d_signed <= cfg[5];
    d_sat <= cfg[2];
    d_redkind <= cfg[1:0];
    d_va <= front[OP_VA_LSB +: 6];
    d_vb <= front[OP_VB_LSB +: 6];
    d_vd <= front[OP_VD_LSB +: 6];
    d_va_next <= front[OP_VA_LSB +: 6] + 6'd1;
    d_vb_next <= front[OP_VB_LSB +: 6] + 6'd1;
    d_vd_next <= front[OP_VD_LSB +: 6] + 6'd1;
    d_va_hot <= va_hot;
    d_vd_hot <= vd_hot;
    d_rest_mask <= rest_mask;
    d_tag <= front[OP_TAG_LSB +: 8];
    d_group <= cfg[4:3];
    part_quarter <= part_pairs[0];
    d_wsel <= wsel;
  end

endmodule
