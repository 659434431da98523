// Bank writes from the arrays and the load path, and the write reports one
// cycle later. We track every fired micro-operation in a small schedule of our
// own, so that each bank's write enable, entry and word enables for the arrays
// come from registers set one cycle ahead. Only the load, whose request is at
// the pins one cycle before its write, is merged in the write cycle itself,
// from copies of its pin registers kept for each bit slice.
module lane_writeback
  import valu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANE_ARRAYS-1:0]      start_valid,
  input  logic [LANE_ARRAYS-1:0][2:0] start_op,
  input  logic [LANE_ARRAYS-1:0][1:0] start_ew,
  input  logic [LANE_ARRAYS-1:0][2:0] start_sub,
  input  logic [LANE_ARRAYS-1:0][7:0] start_reg,

  input  logic [LANE_ARRAYS-1:0]        res_valid,
  input  logic [LANE_ARRAYS-1:0][7:0]   res_reg,
  input  logic [LANE_ARRAYS-1:0][4:0]   res_cq,
  input  logic [LANE_ARRAYS-1:0][7:0]   res_wen,
  input  logic [LANE_ARRAYS-1:0][255:0] res_data,

  input  logic         load_valid,
  input  logic [7:0]   load_reg,
  input  logic         load_half,
  input  logic [4:0]   load_cq,
  input  logic [127:0] load_data,
  input  logic [3:0]      load_valid_slice,
  input  logic [3:0][1:0] load_bank_slice,
  input  logic [3:0]      load_half_slice,

  output logic [3:0][3:0]      bank_wr_en,
  output logic [3:0][3:0][5:0] bank_wr_addr,
  output logic [3:0][7:0]      bank_wr_word,
  output logic [3:0][255:0]    bank_wr_data,

  output logic [3:0]                       array_wr_en,
  output logic [3:0][5:0]                  array_wr_addr,
  output logic [3:0][7:0]                  array_wr_word,
  output logic [3:0][7:0][LANE_ARRAYS-1:0] array_wr_from,

  output logic [2:0]  wbk_valid,
  output logic [23:0] wbk_reg,
  output logic [14:0] wbk_cq
);

  localparam int DUE_MAX = 5;

  // last stage and word enables of each started micro-operation
  logic [LANE_ARRAYS-1:0][2:0] start_last;
  logic [LANE_ARRAYS-1:0][7:0] start_word;
  logic [LANE_ARRAYS-1:0]      start_writes;

  always_comb begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      start_writes[a] = start_valid[a] && start_op[a] != AOP_RED;
      case (start_op[a])
        AOP_ADD, AOP_SUB:
          start_last[a] = (start_ew[a] == EW_64) ? 3'd5 : (start_ew[a] == EW_32) ? 3'd3 : 3'd2;
        AOP_MUL:
          start_last[a] = (start_ew[a] == EW_32) ? 3'd4 : (start_ew[a] == EW_16) ? 3'd3 : 3'd2;
        AOP_MAC:
          start_last[a] = 3'd2;
        default:
          start_last[a] = 3'd6;
      endcase
      if (start_op[a] == AOP_FADD || start_op[a] == AOP_FSUB || start_op[a] == AOP_FMUL)
        start_word[a] = 8'd1 << start_sub[a];
      else if (start_op[a] == AOP_MUL && start_ew[a] == EW_16)
        start_word[a] = start_sub[a][0] ? 8'hF0 : 8'h0F;
      else if (start_op[a] == AOP_MUL && start_ew[a] == EW_32)
        start_word[a] = 8'h03 << (2 * start_sub[a][1:0]);
      else
        start_word[a] = 8'hFF;
    end
  end

  // write schedule
  // Entry p of an array holds the write due p cycles later. A start with last
  // stage n writes n cycles after its start cycle, so it enters at n - 1. The
  // sequencer gives each array one result a cycle, so an entry and a start
  // never meet.
  logic [LANE_ARRAYS-1:0][DUE_MAX:1]      due_valid;
  logic [LANE_ARRAYS-1:0][DUE_MAX:1][7:0] due_reg;
  logic [LANE_ARRAYS-1:0][DUE_MAX:1][7:0] due_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_valid <= '0;
    end else begin
      for (int a = 0; a < LANE_ARRAYS; a++) begin
        for (int p = 1; p <= DUE_MAX; p++) begin
          if (start_writes[a] && start_last[a] == 3'(p + 1))
            due_valid[a][p] <= 1'b1;
          else if (p < DUE_MAX)
            due_valid[a][p] <= due_valid[a][p+1];
          else
            due_valid[a][p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      for (int p = 1; p <= DUE_MAX; p++) begin
        if (start_writes[a] && start_last[a] == 3'(p + 1)) begin
          due_reg[a][p] <= start_reg[a];
          due_word[a][p] <= start_word[a];
        end else if (p < DUE_MAX) begin
          due_reg[a][p] <= due_reg[a][p+1];
          due_word[a][p] <= due_word[a][p+1];
        end
      end
    end
  end

  // array writes per bank, one cycle ahead
  logic [3:0]                       array_en_next;
  logic [3:0][5:0]                  array_addr_next;
  logic [3:0][7:0]                  array_word_next;
  logic [3:0][7:0][LANE_ARRAYS-1:0] array_from_next;
  logic [3:0]                       array_en_q;
  logic [3:0][5:0]                  array_addr_q;
  logic [3:0][7:0]                  array_word_q;
  logic [3:0][7:0][LANE_ARRAYS-1:0] array_from_q;

  always_comb begin
    array_en_next = '0;
    array_addr_next = '0;
    array_word_next = '0;
    array_from_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int a = 0; a < LANE_ARRAYS; a++) begin
        if (due_valid[a][1] && due_reg[a][1][1:0] == 2'(bank)) begin
          array_en_next[bank] = 1'b1;
          array_addr_next[bank] = array_addr_next[bank] | due_reg[a][1][7:2];
          array_word_next[bank] = array_word_next[bank] | due_word[a][1];
          for (int k = 0; k < 8; k++) begin
            array_from_next[bank][k][a] = due_word[a][1][k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_en_q <= '0;
      array_word_q <= '0;
    end else begin
      array_en_q <= array_en_next;
      array_word_q <= array_word_next;
    end
  end

  always_ff @(posedge clk) begin
    array_addr_q <= array_addr_next;
    array_from_q <= array_from_next;
  end

  assign array_wr_en = array_en_q;
  assign array_wr_addr = array_addr_q;
  assign array_wr_word = array_word_q;
  assign array_wr_from = array_from_q;

  // bank ports
  // The sequencer never lets a load share a bank with an array write, so the
  // load simply takes over the bank it hits. Enable, entry and mask of each
  // slice's macro take the load from that slice's own copy of the load
  // registers, which keeps their decode off the data select.
  logic [3:0][3:0] load_hit;
  logic [3:0]      load_data_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      load_data_hit[bank] = load_valid && load_reg[1:0] == 2'(bank);
      for (int slice = 0; slice < 4; slice++) begin
        load_hit[bank][slice] = load_valid_slice[slice] && load_bank_slice[slice] == 2'(bank);
        bank_wr_en[bank][slice] = array_en_q[bank] | load_hit[bank][slice];
        bank_wr_addr[bank][slice] = load_hit[bank][slice] ? load_reg[7:2] : array_addr_q[bank];
      end
      for (int k = 0; k < 8; k++) begin
        bank_wr_word[bank][k] = array_word_q[bank][k] | (load_hit[bank][k/2] & (load_half_slice[k/2] == (k >= 4)));
        bank_wr_data[bank][32*k +: 32] = load_data_hit[bank] ? load_data[32*(k%4) +: 32] : '0;
        for (int a = 0; a < LANE_ARRAYS; a++) begin
          bank_wr_data[bank][32*k +: 32] = bank_wr_data[bank][32*k +: 32] | ({32{array_from_q[bank][k][a]}} & res_data[a][32*k +: 32]);
        end
      end
    end
  end

  // write reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbk_valid <= '0;
    end else begin
      wbk_valid[0] <= res_valid[0];
      wbk_valid[1] <= (LANE_ARRAYS > 1) ? res_valid[LANE_ARRAYS-1] : 1'b0;
      wbk_valid[2] <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    wbk_reg[7:0] <= res_reg[0];
    wbk_cq[4:0] <= res_cq[0];
    wbk_reg[15:8] <= (LANE_ARRAYS > 1) ? res_reg[LANE_ARRAYS-1] : 8'd0;
    wbk_cq[9:5] <= (LANE_ARRAYS > 1) ? res_cq[LANE_ARRAYS-1] : 5'd0;
    wbk_reg[23:16] <= load_reg;
    wbk_cq[14:10] <= load_cq;
  end

  // checks
  localparam int WRITERS = LANE_ARRAYS + 1;

  logic [WRITERS-1:0]      writer_valid;
  logic [WRITERS-1:0][7:0] writer_reg;
  logic [WRITERS-1:0][7:0] writer_word;
  logic                    write_conflict;
  logic                    schedule_mismatch;

  always_comb begin
    for (int a = 0; a < LANE_ARRAYS; a++) begin
      writer_valid[a] = res_valid[a];
      writer_reg[a] = res_reg[a];
      writer_word[a] = res_wen[a];
    end
    writer_valid[WRITERS-1] = load_valid;
    writer_reg[WRITERS-1] = load_reg;
    writer_word[WRITERS-1] = load_half ? 8'hF0 : 8'h0F;
  end

  // Two writers of one bank must share the entry and use disjoint words, and
  // only the arrays ever do that.
  always_comb begin
    write_conflict = 1'b0;
    for (int w = 0; w < WRITERS; w++) begin
      for (int other = w + 1; other < WRITERS; other++) begin
        if (writer_valid[w] && writer_valid[other] && writer_reg[w][1:0] == writer_reg[other][1:0]) begin
          if (other == WRITERS - 1 || writer_reg[w] != writer_reg[other] || (writer_word[w] & writer_word[other]) != 8'd0)
            write_conflict = 1'b1;
        end
      end
    end
  end

  // The schedule must agree with what the arrays deliver.
  always_comb begin
    schedule_mismatch = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      logic       hit;
      logic [7:0] word;
      hit = 1'b0;
      word = '0;
      for (int a = 0; a < LANE_ARRAYS; a++) begin
        if (res_valid[a] && res_reg[a][1:0] == 2'(bank)) begin
          hit = 1'b1;
          word = word | res_wen[a];
          if (res_reg[a][7:2] != array_addr_q[bank])
            schedule_mismatch = 1'b1;
          for (int k = 0; k < 8; k++) begin
            if (array_from_q[bank][k][a] != res_wen[a][k])
              schedule_mismatch = 1'b1;
          end
        end
      end
      if (hit != array_en_q[bank] || word != array_word_q[bank])
        schedule_mismatch = 1'b1;
    end
  end

  // the slice copies of the load registers stay equal to the originals
  logic load_copy_mismatch;

  always_comb begin
    load_copy_mismatch = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      if (load_valid_slice[slice] != load_valid)
        load_copy_mismatch = 1'b1;
      if (load_valid && (load_bank_slice[slice] != load_reg[1:0] || load_half_slice[slice] != load_half))
        load_copy_mismatch = 1'b1;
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

  write_one_entry_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !write_conflict);
  schedule_matches_arrays: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !schedule_mismatch);
  load_copies_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !load_copy_mismatch);
`endif

endmodule
