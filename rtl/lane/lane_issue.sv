// Issue side of the lane. Every request is registered at the pins, turned
// into one read per bank at L+2, and the bank data lands in the operand slots
// at the end of L+3. A read that meets a write of the same entry takes the
// written words from the write (the write-back bypass). A fire travels
// alongside so that the start registers present it to its array at L+4,
// together with exactly the slot contents requested up to its own cycle.
module lane_issue
  import valu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3*LANE_ARRAYS-1:0] iss_rd_en,
  input  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_a,
  input  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_b,
  input  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_d,
  input  logic [LANE_ARRAYS-1:0]   iss_fire,
  input  logic [3*LANE_ARRAYS-1:0] iss_op,
  input  logic [LANE_ARRAYS-1:0]   iss_high,
  input  logic [2*LANE_ARRAYS-1:0] iss_ew,
  input  logic [LANE_ARRAYS-1:0]   iss_signed,
  input  logic [LANE_ARRAYS-1:0]   iss_sat,
  input  logic [2*LANE_ARRAYS-1:0] iss_redkind,
  input  logic [LANE_ARRAYS-1:0]   iss_chain,
  input  logic [3*LANE_ARRAYS-1:0] iss_sub,
  input  logic [8*LANE_ARRAYS-1:0] iss_wr_reg,
  input  logic [5*LANE_ARRAYS-1:0] iss_cq,
  input  logic                     iss_st_valid,
  input  logic [7:0]               iss_st_reg,
  input  logic                     ldw_valid,
  input  logic [7:0]               ldw_reg,
  input  logic                     ldw_half,
  input  logic [4:0]               ldw_cq,
  input  logic [127:0]             ldw_data,

  output logic [3:0]        bank_rd_en,
  output logic [3:0][5:0]   bank_rd_addr,
  input  logic [3:0][255:0] bank_rd_data,
  output logic [3:0][255:0] bank_read,

  input  logic [3:0]                       array_wr_en,
  input  logic [3:0][5:0]                  array_wr_addr,
  input  logic [3:0][7:0]                  array_wr_word,
  input  logic [3:0][7:0][LANE_ARRAYS-1:0] array_wr_from,
  input  logic [LANE_ARRAYS-1:0]           res_valid,
  input  logic [LANE_ARRAYS-1:0][255:0]    res_data,

  output logic       store_capture,
  output logic [1:0] store_bank,

  output logic         load_valid,
  output logic [7:0]   load_reg,
  output logic         load_half,
  output logic [4:0]   load_cq,
  output logic [127:0] load_data,
  output logic [3:0]      load_valid_slice,
  output logic [3:0][1:0] load_bank_slice,
  output logic [3:0]      load_half_slice,

  output logic [LANE_ARRAYS-1:0][255:0] opnd_a,
  output logic [LANE_ARRAYS-1:0][255:0] opnd_b,
  output logic [LANE_ARRAYS-1:0][255:0] opnd_d,
  output logic [LANE_ARRAYS-1:0]        start_valid,
  output logic [LANE_ARRAYS-1:0][2:0]   start_op,
  output logic [LANE_ARRAYS-1:0]        start_high,
  output logic [LANE_ARRAYS-1:0][1:0]   start_ew,
  output logic [LANE_ARRAYS-1:0]        start_signed,
  output logic [LANE_ARRAYS-1:0]        start_sat,
  output logic [LANE_ARRAYS-1:0][1:0]   start_redkind,
  output logic [LANE_ARRAYS-1:0]        start_chain,
  output logic [LANE_ARRAYS-1:0][2:0]   start_sub,
  output logic [LANE_ARRAYS-1:0][7:0]   start_reg,
  output logic [LANE_ARRAYS-1:0][4:0]   start_cq,

  output logic       reduce_next,
  output logic [1:0] reduce_next_ew,
  output logic       reduce_next_signed,
  output logic [1:0] reduce_next_kind
);

  localparam int REQUESTS = 3 * LANE_ARRAYS + 1;

  typedef struct packed {
    logic [2:0] op;
    logic       high;
    logic [1:0] ew;
    logic       signed_elements;
    logic       sat;
    logic [1:0] redkind;
    logic       chain;
    logic [2:0] sub;
    logic [7:0] wr_reg;
    logic [4:0] cq;
  } micro_op_t;

  logic [LANE_ARRAYS-1:0][2:0]      rd_en_q1;
  logic [LANE_ARRAYS-1:0][2:0][7:0] rd_reg_q1;
  logic [LANE_ARRAYS-1:0]           fire_q1;
  micro_op_t [LANE_ARRAYS-1:0]      micro_op_q1;
  logic                             st_valid_q1;
  logic [7:0]                       st_reg_q1;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q1 <= '0;
      fire_q1 <= '0;
      st_valid_q1 <= 1'b0;
      load_valid <= 1'b0;
      load_valid_slice <= '0;
    end else begin
      rd_en_q1 <= iss_rd_en;
      fire_q1 <= iss_fire;
      st_valid_q1 <= iss_st_valid;
      load_valid <= ldw_valid;
      load_valid_slice <= {4{ldw_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      rd_reg_q1[a][0] <= iss_rd_reg_a[8*a +: 8];
      rd_reg_q1[a][1] <= iss_rd_reg_b[8*a +: 8];
      rd_reg_q1[a][2] <= iss_rd_reg_d[8*a +: 8];
      micro_op_q1[a].op <= iss_op[3*a +: 3];
      micro_op_q1[a].high <= iss_high[a];
      micro_op_q1[a].ew <= iss_ew[2*a +: 2];
      micro_op_q1[a].signed_elements <= iss_signed[a];
      micro_op_q1[a].sat <= iss_sat[a];
      micro_op_q1[a].redkind <= iss_redkind[2*a +: 2];
      micro_op_q1[a].chain <= iss_chain[a];
      micro_op_q1[a].sub <= iss_sub[3*a +: 3];
      micro_op_q1[a].wr_reg <= iss_wr_reg[8*a +: 8];
      micro_op_q1[a].cq <= iss_cq[5*a +: 5];
    end
    st_reg_q1 <= iss_st_reg;
    load_reg <= ldw_reg;
    load_half <= ldw_half;
    load_cq <= ldw_cq;
    load_data <= ldw_data;
    load_bank_slice <= {4{ldw_reg[1:0]}};
    load_half_slice <= {4{ldw_half}};
  end

  // one read per bank
  logic [REQUESTS-1:0]      request_valid;
  logic [REQUESTS-1:0][7:0] request_reg;
  logic [3:0]               read_en_next;
  logic [3:0][5:0]          read_addr_next;

  always_comb begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      for (int slot = 0; slot < 3; slot++) begin
        request_valid[3*a+slot] = rd_en_q1[a][slot];
        request_reg[3*a+slot] = rd_reg_q1[a][slot];
      end
    end
    request_valid[REQUESTS-1] = st_valid_q1;
    request_reg[REQUESTS-1] = st_reg_q1;
  end

  // The sequencer never sends two entries of one bank in a cycle, so the
  // address is a plain AND-OR of every request that hits the bank.
  always_comb begin
    read_en_next = '0;
    read_addr_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int r = 0; r < REQUESTS; r++) begin
        if (request_valid[r] && request_reg[r][1:0] == 2'(bank)) begin
          read_en_next[bank] = 1'b1;
          read_addr_next[bank] = read_addr_next[bank] | request_reg[r][7:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_rd_en <= '0;
    else
      bank_rd_en <= read_en_next;
  end

  always_ff @(posedge clk)
    bank_rd_addr <= read_addr_next;

  // slot and store capture pipeline
  logic [LANE_ARRAYS-1:0][2:0]      slot_load_q2;
  logic [LANE_ARRAYS-1:0][2:0]      slot_load_q3;
  logic [LANE_ARRAYS-1:0][2:0][1:0] slot_bank_q2;
  logic [LANE_ARRAYS-1:0][2:0][1:0] slot_bank_q3;
  logic                             store_capture_q2;
  logic [1:0]                       store_bank_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_load_q2 <= '0;
      slot_load_q3 <= '0;
      store_capture_q2 <= 1'b0;
      store_capture <= 1'b0;
    end else begin
      slot_load_q2 <= rd_en_q1;
      slot_load_q3 <= slot_load_q2;
      store_capture_q2 <= st_valid_q1;
      store_capture <= store_capture_q2;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_bank_q2[a][slot] <= rd_reg_q1[a][slot][1:0];
      end
    end
    slot_bank_q3 <= slot_bank_q2;
    store_bank_q2 <= st_reg_q1[1:0];
    store_bank <= store_bank_q2;
  end

  // write-back bypass
  // The compare runs in the cycle of the read and the write, on the array
  // write registers and the load registers rather than the bank ports. Its
  // result and copies of the written data are registered, so that in the
  // next cycle, when the macro's data arrives late, each word passes one 2:1
  // mux only.
  logic [3:0][7:0]                  read_hit_word;
  logic [3:0][7:0]                  bypass_word_q;
  logic [3:0][7:0][LANE_ARRAYS-1:0] bypass_array_q;
  logic [3:0]                       bypass_load_q;
  logic [3:0]                       load_bank;
  logic [7:0]                       load_word;
  logic [LANE_ARRAYS-1:0][255:0]    written_array;
  logic [127:0]                     written_load;
  logic [3:0][255:0]                written;

  assign load_word = load_half ? 8'hF0 : 8'h0F;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      load_bank[bank] = load_valid && load_reg[1:0] == 2'(bank);
      read_hit_word[bank] = '0;
      if (bank_rd_en[bank] && array_wr_en[bank] && array_wr_addr[bank] == bank_rd_addr[bank])
        read_hit_word[bank] = array_wr_word[bank];
      if (bank_rd_en[bank] && load_bank[bank] && load_reg[7:2] == bank_rd_addr[bank])
        read_hit_word[bank] = load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bypass_word_q <= '0;
    else
      bypass_word_q <= read_hit_word;
  end

  always_ff @(posedge clk) begin
    bypass_array_q <= array_wr_from;
    bypass_load_q <= load_bank;
  end

  for (genvar a = 0; a < LANE_ARRAYS; a++) begin : gen_written
    logic         array_clk;
    logic [255:0] array_data;

    valu_clock_gate u_gate (
      .clk(clk),
      .enable(res_valid[a]),
      .test_enable(scan_en),
      .gated_clk(array_clk)
    );

    always_ff @(posedge array_clk)
      array_data <= res_data[a];

    assign written_array[a] = array_data;
  end

  logic load_clk;

  valu_clock_gate u_load_gate (
    .clk(clk),
    .enable(load_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk)
    written_load <= load_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 8; k++) begin
        written[bank][32*k +: 32] = bypass_load_q[bank] ? written_load[32*(k%4) +: 32] : '0;
        for (int a = 0; a < LANE_ARRAYS; a++) begin
          written[bank][32*k +: 32] = written[bank][32*k +: 32] | ({32{bypass_array_q[bank][k][a]}} & written_array[a][32*k +: 32]);
        end
        bank_read[bank][32*k +: 32] = bypass_word_q[bank][k] ? written[bank][32*k +: 32] : bank_rd_data[bank][32*k +: 32];
      end
    end
  end

  // operand slots
  for (genvar a = 0; a < LANE_ARRAYS; a++) begin : gen_array
    for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
      logic         slot_clk;
      logic [255:0] slot_data;

      valu_clock_gate u_gate (
        .clk(clk),
        .enable(slot_load_q3[a][slot]),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_data <= bank_read[slot_bank_q3[a][slot]];

      if (slot == 0) begin : gen_a
        assign opnd_a[a] = slot_data;
      end else if (slot == 1) begin : gen_b
        assign opnd_b[a] = slot_data;
      end else begin : gen_d
        assign opnd_d[a] = slot_data;
      end
    end
  end

  // fire pipeline to the start registers
  logic [LANE_ARRAYS-1:0]      fire_q2;
  logic [LANE_ARRAYS-1:0]      fire_q3;
  micro_op_t [LANE_ARRAYS-1:0] micro_op_q2;
  micro_op_t [LANE_ARRAYS-1:0] micro_op_q3;
  micro_op_t [LANE_ARRAYS-1:0] micro_op_q4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire_q2 <= '0;
      fire_q3 <= '0;
      start_valid <= '0;
    end else begin
      fire_q2 <= fire_q1;
      fire_q3 <= fire_q2;
      start_valid <= fire_q3;
    end
  end

  always_ff @(posedge clk) begin
    micro_op_q2 <= micro_op_q1;
    micro_op_q3 <= micro_op_q2;
    micro_op_q4 <= micro_op_q3;
  end

  always_comb begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      start_op[a] = micro_op_q4[a].op;
      start_high[a] = micro_op_q4[a].high;
      start_ew[a] = micro_op_q4[a].ew;
      start_signed[a] = micro_op_q4[a].signed_elements;
      start_sat[a] = micro_op_q4[a].sat;
      start_redkind[a] = micro_op_q4[a].redkind;
      start_chain[a] = micro_op_q4[a].chain;
      start_sub[a] = micro_op_q4[a].sub;
      start_reg[a] = micro_op_q4[a].wr_reg;
      start_cq[a] = micro_op_q4[a].cq;
    end
  end

  // array 0's next start, for the reduction's own control registers
  assign reduce_next = fire_q3[0] && micro_op_q3[0].op == AOP_RED;
  assign reduce_next_ew = micro_op_q3[0].ew;
  assign reduce_next_signed = micro_op_q3[0].signed_elements;
  assign reduce_next_kind = micro_op_q3[0].redkind;

  // at most one entry of each bank is read in a cycle
  logic read_conflict;

  always_comb begin
    read_conflict = 1'b0;
    for (int r = 0; r < REQUESTS; r++) begin
      for (int other = r + 1; other < REQUESTS; other++) begin
        if (request_valid[r] && request_valid[other] && request_reg[r][1:0] == request_reg[other][1:0] && request_reg[r] != request_reg[other])
          read_conflict = 1'b1;
      end
    end
  end

  // The checks below judge a cycle only once this module's reset has acted:
  // a level above drives rst_n from a register, which starts at any value.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  read_one_entry_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !read_conflict);
`endif

endmodule
