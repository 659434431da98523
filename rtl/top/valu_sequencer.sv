// Issue control for the four lanes. The sequencer works on the operation in
// the dispatch output register and sends it out as pairs of micro-operations,
// one to each array, reading each pair's operands over one or more cycles and
// firing it in the cycle of the last read. Every lane resource is booked
// ahead: bank writes and array results in a table of future cycles, register
// writes in the scoreboard, loads, stores and reductions against credits.
// The lanes never stall, so the cycle of every write is known at issue and
// its count is released early enough for a reader to meet it in the bypass.
module valu_sequencer
  import valu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // dispatch output register
  input  logic        d_valid,
  input  logic        d_restart,
  input  logic        d_restart_aged,
  input  logic        d_restart_stale,
  input  logic [1:0]  d_thread,
  input  logic        d_single,
  input  logic        d_multi,
  input  logic        d_red,
  input  logic        d_load,
  input  logic        d_store,
  input  logic        d_illegal,
  input  logic [3:1]  d_overlap,
  input  logic        d_mac,
  input  logic        d_swap,
  input  logic [1:0]  d_arr_en,
  input  logic [5:0]  d_need,
  input  logic [2:0]  d_aop,
  input  logic        d_high,
  input  logic [1:0]  d_ew,
  input  logic        d_signed,
  input  logic        d_sat,
  input  logic [1:0]  d_redkind,
  input  logic [5:0]  d_va,
  input  logic [5:0]  d_vb,
  input  logic [5:0]  d_vd,
  input  logic [5:0]  d_va_next,
  input  logic [5:0]  d_vb_next,
  input  logic [5:0]  d_vd_next,
  input  logic [63:0] d_va_hot,
  input  logic [63:0] d_vd_hot,
  input  logic [255:0] d_rest_mask,
  input  logic [7:0]  d_tag,
  input  logic [1:0]  d_group,
  input  logic [1:0]  d_part_pairs,
  input  logic [4:0]  d_wsel,
  output logic        take,

  // buffers, credits and crossings
  input  logic        mem_in_reset,
  input  logic        buffers_empty,
  input  logic        lines_ready,
  input  logic        store_room,
  input  logic        red_return,
  output logic        load_start,
  output logic        store_start,
  output logic        abort_state,

  // completion queue, written one cycle after the decision and seen to retire
  // an entry one cycle after it did
  input  logic        retired,
  output logic        alloc_valid,
  output logic [4:0]  alloc_index,
  output logic [1:0]  alloc_thread,
  output logic [7:0]  alloc_tag,
  output logic [3:0]  alloc_status,
  output logic [6:0]  alloc_reports,

  // write reports after the spine register, checked against the schedule
  input  logic [2:0]  rep_valid,
  input  logic [23:0] rep_reg,

  // issue register
  output logic [5:0]  iss_rd_en,
  output logic [1:0]  iss_thread,
  output logic [11:0] iss_rd_reg_a,
  output logic [11:0] iss_rd_reg_b,
  output logic [11:0] iss_rd_reg_d,
  output logic [1:0]  iss_fire,
  output logic [1:0]  iss_chain,
  output logic [2:0]  iss_op,
  output logic        iss_high,
  output logic [1:0]  iss_ew,
  output logic        iss_signed,
  output logic        iss_sat,
  output logic [1:0]  iss_redkind,
  output logic [1:0]  iss_part,
  output logic        iss_multi,
  output logic [4:0]  iss_cq,
  output logic        iss_st_valid,
  output logic [5:0]  iss_st_reg,
  output logic        iss_ld_valid,
  output logic [5:0]  iss_ld_reg,
  output logic        iss_ld_half
);

  // Operand slots are numbered 3a + s: array a, slot A (0), B (1) or D (2).

  // sequencer state
  logic       in_op;
  logic       fired;
  logic       mid_pair;
  logic [5:0] pend_q;
  logic [1:0] chain_q;
  logic [5:0] cur_reg [6];
  logic [1:0] part_q;
  logic [4:0] pairs_left_q;
  logic [4:0] cur_cq;
  logic       abort_q;
  logic [2:0] red_credit;
  logic [4:0] cq_tail;
  logic       cq_room;

  logic [1:0] rec_valid;
  logic [1:0] rec_thread [2];
  logic [5:0] rec_reg [2];

  logic [3:0] res_bank [3:10];
  logic [1:0] res_arr [7:10];

  logic [1:0] iss_write;
  logic [4:0] iss_wsel;

  // registers of the first pair
  logic       swap;
  logic [5:0] first_reg [6];

  assign swap = d_swap;

  assign first_reg[0] = swap ? d_va_next : d_va;
  assign first_reg[1] = swap ? d_vb_next : d_vb;
  assign first_reg[2] = swap ? d_vd_next : d_vd;
  assign first_reg[3] = (d_multi | swap) ? d_va : d_va_next;
  assign first_reg[4] = (d_multi | swap) ? d_vb : d_vb_next;
  assign first_reg[5] = (d_multi | swap) ? d_vd : d_vd_next;

  // arrays and operand slots of the operation, decoded in dispatch
  logic       arith;
  logic       writes;
  logic [1:0] arr_en;
  logic [5:0] need;

  assign arith = d_single | d_multi | d_red;
  assign writes = d_single | d_multi;

  assign arr_en = d_arr_en;
  assign need = d_need;

  // Bank conflicts between slots. Every later pair adds the same offset to
  // all its registers, so these hold for the whole operation.
  // They are worked out for both array assignments and selected by swap.
  logic [5:0] plain_reg [6];
  logic [5:0] swapped_reg [6];
  logic [5:0] same_bank [6];
  logic [5:0] conflict [6];

  assign plain_reg[0] = d_va;
  assign plain_reg[1] = d_vb;
  assign plain_reg[2] = d_vd;
  assign plain_reg[3] = d_multi ? d_va : d_va_next;
  assign plain_reg[4] = d_multi ? d_vb : d_vb_next;
  assign plain_reg[5] = d_multi ? d_vd : d_vd_next;
  assign swapped_reg[0] = d_va_next;
  assign swapped_reg[1] = d_vb_next;
  assign swapped_reg[2] = d_vd_next;
  assign swapped_reg[3] = d_va;
  assign swapped_reg[4] = d_vb;
  assign swapped_reg[5] = d_vd;

  for (genvar j = 0; j < 6; j++) begin : g_rel_j
    for (genvar k = 0; k < 6; k++) begin : g_rel_k
      logic plain_bank;
      logic plain_conflict;
      logic swapped_bank;
      logic swapped_conflict;

      assign plain_bank = plain_reg[j][1:0] == plain_reg[k][1:0];
      assign plain_conflict = plain_bank & (plain_reg[j] != plain_reg[k]);
      assign swapped_bank = swapped_reg[j][1:0] == swapped_reg[k][1:0];
      assign swapped_conflict = swapped_bank & (swapped_reg[j] != swapped_reg[k]);
      assign same_bank[j][k] = swap ? swapped_bank : plain_bank;
      assign conflict[j][k] = swap ? swapped_conflict : plain_conflict;
    end
  end

  // registers of the current pair
  logic [5:0] slot_reg [6];

  for (genvar k = 0; k < 6; k++) begin : g_slot
    assign slot_reg[k] = fired ? cur_reg[k] : first_reg[k];
  end

  // chaining
  logic [1:0] chain_now;
  logic [1:0] chain;

  // Only a MAC of one pair (G of 1 or 2) chains, so the record is compared
  // with the first pair's registers alone. Both candidates are compared at
  // once and swap picks one afterwards.
  for (genvar a = 0; a < 2; a++) begin : g_chain
    logic on_vd;
    logic on_vd_next;
    logic hit;

    assign on_vd = rec_reg[a] == d_vd;
    assign on_vd_next = rec_reg[a] == d_vd_next;
    assign hit = ((a == 0) ? swap : ~swap) ? on_vd_next : on_vd;

    assign chain_now[a] = d_mac & ~d_group[1] & arr_en[a] & rec_valid[a]
                        & (rec_thread[a] == d_thread) & hit;
  end

  assign chain = mid_pair ? chain_q : chain_now;

  // operand reads of this cycle, for every pair
  logic [5:0] need_now;
  logic [5:0] pend;
  logic [5:0] first_in_bank;
  logic [5:0] read_now;
  logic       last_step;

  assign need_now = need & ~{chain[1], 2'b00, chain[0], 2'b00};
  assign pend = mid_pair ? pend_q : need_now;

  // The pair's reads end in this cycle when no two pending slots conflict.
  // For a first step this is found for each chaining case, and the chain
  // flags select the answer last.
  function automatic logic reads_end(input logic [5:0] slots, input logic [5:0] clash [6]);
    logic done;
    done = 1'b1;
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < k; j++) begin
        if (slots[j] & slots[k] & clash[j][k]) begin
          done = 1'b0;
        end
      end
    end
    return done;
  endfunction

  logic [3:0] last_first;

  for (genvar c = 0; c < 4; c++) begin : g_last
    assign last_first[c] = reads_end(need & ~{c[1], 2'b00, c[0], 2'b00}, conflict);
  end

  assign last_step = mid_pair ? reads_end(pend_q, conflict) : last_first[chain_now];

  // Each bank serves its first pending slot in the fixed order, and with it
  // every pending slot of the same register.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      first_in_bank[k] = 1'b1;
      read_now[k] = pend[k];
      for (int j = 0; j < k; j++) begin
        if (pend[j] & same_bank[j][k]) begin
          first_in_bank[k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < k; j++) begin
        if (pend[j] & conflict[j][k] & first_in_bank[j]) begin
          read_now[k] = 1'b0;
        end
      end
    end
  end

  // write reservations
  logic [1:0] wbank [2];
  logic [3:0] wbank_hot [2];
  logic [3:0] taken_bank;
  logic [1:0] taken_arr;
  logic       res_hit;
  logic [3:0] load_bank;
  logic       load_hit;

  for (genvar a = 0; a < 2; a++) begin : g_wbank
    assign wbank[a] = slot_reg[3*a+2][1:0];
    assign wbank_hot[a] = arr_en[a] ? (4'b0001 << wbank[a]) : 4'b0000;
  end

  // W = 11 is never booked yet: nothing older writes that late
  always_comb begin
    taken_bank = '0;
    taken_arr = '0;
    for (int w = 0; w < 4; w++) begin
      if (d_wsel[w]) begin
        taken_bank = taken_bank | res_bank[7+w];
        taken_arr = taken_arr | res_arr[7+w];
      end
    end
  end

  assign res_hit = writes & (|(taken_bank & (wbank_hot[0] | wbank_hot[1]))
                           | |(taken_arr & arr_en));

  assign load_bank = 4'b0001 << d_vd[1:0];
  assign load_hit = |((res_bank[3] | res_bank[4]) & load_bank);

  // scoreboard check at the start of an operation
  logic [255:0] busy;
  logic         counts_clear;

  // Writes in the issue register are not counted yet. Each is tested against
  // the operation's register ranges by its distance from the range start,
  // which is shorter than a look-up in the masks.
  logic [1:0] issued_rest;
  logic [1:0] issued_vd;
  logic [1:0] issued_vd_next;

  function automatic logic in_group(input logic [5:0] register, input logic [5:0] first,
                                    input logic [1:0] group);
    logic [5:0] distance;
    distance = register - first;
    return (distance >> group) == 6'd0;
  endfunction

  for (genvar a = 0; a < 2; a++) begin : g_issued
    logic       same_thread;
    logic [5:0] written;
    logic       in_sources;
    logic       in_rest_of_vd;

    assign same_thread = iss_write[a] & (iss_thread == d_thread);
    assign written = iss_rd_reg_d[6*a +: 6];
    assign in_sources = in_group(written, d_va, d_group) | in_group(written, d_vb, d_group);
    assign in_rest_of_vd = in_group(written, d_vd, d_group) & ~in_group(written, d_vd, 2'd1);
    assign issued_rest[a] = same_thread & ((writes & (in_sources | in_rest_of_vd))
                                         | ((d_red | d_store) & (written == d_va)));
    assign issued_vd[a] = same_thread & (written == d_vd);
    assign issued_vd_next[a] = same_thread & (written == d_vd_next);
  end

  // registers read and written, decoded in dispatch
  logic [63:0] vd_hot;
  logic [63:0] vd_next_hot;

  assign vd_hot = d_vd_hot;
  assign vd_next_hot = {vd_hot[62:0], vd_hot[63]};

  // The first destinations are checked on their own, so that the chain flags
  // that excuse them join at the end.
  logic check_vd;
  logic check_vd_next;
  logic busy_rest;
  logic busy_vd;
  logic busy_vd_next;
  logic chain_vd;
  logic chain_vd_next;

  assign check_vd = writes | d_load;
  assign check_vd_next = writes & (d_group != 2'd0);

  // The thread picks its busy flags first, every group size is checked at
  // once and the size picks the result.
  logic [63:0] busy_thread;
  logic [3:0]  busy_rest_of;

  assign busy_thread = busy[64*d_thread +: 64];

  for (genvar g = 0; g < 4; g++) begin : g_check
    assign busy_rest_of[g] = |(busy_thread & d_rest_mask[64*g +: 64]);
  end

  assign busy_rest = (writes & busy_rest_of[d_group]) | ((d_red | d_store) & |(busy_thread & d_va_hot))
                   | (|issued_rest);
  assign busy_vd = |(busy_thread & vd_hot) | (|issued_vd);
  assign busy_vd_next = |(busy_thread & vd_next_hot) | (|issued_vd_next);
  assign chain_vd = d_vd[0] ? chain_now[1] : chain_now[0];
  assign chain_vd_next = d_vd[0] ? chain_now[0] : chain_now[1];

  assign counts_clear = ~busy_rest
                      & (~check_vd | ~busy_vd | chain_vd)
                      & (~check_vd_next | ~busy_vd_next | chain_vd_next);

  // pairs of the operation after the first
  logic [4:0] pairs_after_first;
  logic       one_pair;

  always_comb begin
    pairs_after_first = 5'd0;
    if (d_multi) begin
      case (d_part_pairs)
        2'd0: pairs_after_first = 5'((6'd1 << d_group) - 6'd1);
        2'd1: pairs_after_first = 5'((6'd2 << d_group) - 6'd1);
        default: pairs_after_first = 5'((6'd4 << d_group) - 6'd1);
      endcase
    end else if (d_single & (d_group > 2'd1)) begin
      pairs_after_first = 5'((5'd1 << (d_group - 2'd1)) - 5'd1);
    end
  end

  assign one_pair = d_multi ? ((d_group == 2'd0) & (d_part_pairs == 2'd0))
                            : ((d_group <= 2'd1) | d_red);

  // decision
  logic       abort_now;
  logic [3:0] overlap;
  logic       illegal;
  logic       starting;
  logic       go_restart;
  logic       go_drop;
  logic       go_load;
  logic       go_load_second;
  logic       go_store;
  logic       step_ok;
  logic       step_go;
  logic       fire;
  logic       pair_last;
  logic [4:0] pairs_now;
  logic [1:0] part_now;
  logic       part_last;
  logic [4:0] op_cq;

  assign abort_now = abort_q | mem_in_reset;
  assign starting = d_valid & ~in_op;

  // A restart ends the abort state only if no memory reset came after it was
  // taken, and then waits until every earlier reset is seen and over and both
  // buffers have been emptied. One that a later reset has overtaken passes
  // without effect.
  assign go_restart = starting & d_restart
                    & (d_restart_stale
                       | (d_restart_aged & ~mem_in_reset & (buffers_empty | ~abort_q)));
  assign overlap = {d_overlap, 1'b0};
  assign illegal = d_illegal | overlap[d_group];
  assign go_drop = starting & cq_room & (illegal | ((d_load | d_store) & abort_now));
  assign go_load = starting & d_load & ~abort_now & cq_room & counts_clear & lines_ready & ~load_hit;
  assign go_load_second = d_valid & in_op & d_load;
  assign go_store = starting & d_store & ~abort_now & cq_room & counts_clear & store_room
                  & ~iss_st_valid;

  assign step_ok = in_op | (~illegal & cq_room & counts_clear & (~d_red | (red_credit != 3'd0)));
  assign step_go = d_valid & arith & step_ok & (~last_step | ~res_hit);
  assign fire = step_go & last_step;

  assign pairs_now = fired ? pairs_left_q : pairs_after_first;
  assign part_now = fired ? part_q : 2'd0;
  assign part_last = part_now == d_part_pairs;
  assign pair_last = fired ? (pairs_left_q == 5'd0) : one_pair;
  assign op_cq = in_op ? cur_cq : cq_tail;

  assign take = go_restart | go_drop | go_store | go_load_second | (fire & pair_last);

  assign load_start = go_load;
  assign store_start = go_store;
  assign abort_state = abort_q;

  // completion queue entry
  logic       alloc;
  logic [3:0] status;
  logic [6:0] reports;
  logic [5:0] cq_count;
  logic [5:0] cq_left;

  assign alloc = go_drop | go_load | go_store | (step_go & ~in_op);

  always_comb begin
    if (illegal) begin
      status = STATUS_ILLEGAL;
    end else if (go_drop) begin
      status = STATUS_ABORT;
    end else begin
      status = STATUS_DONE;
    end
  end

  // reports expected: one per write, store line or reduction
  always_comb begin
    reports = 7'd0;
    if (go_drop) begin
      reports = 7'd0;
    end else if (d_single) begin
      reports = 7'd1 << d_group;
    end else if (d_multi) begin
      case (d_part_pairs)
        2'd0: reports = 7'd2 << d_group;
        2'd1: reports = 7'd4 << d_group;
        default: reports = 7'd8 << d_group;
      endcase
    end else if (d_red) begin
      reports = 7'd1;
    end else if (d_load | d_store) begin
      reports = 7'd2;
    end
  end

  // The sequencer numbers the entries and counts them in flight itself. It
  // sees each retirement a cycle late, which only delays a full queue.
  logic [4:0] cq_tail_next;

  logic [1:0] alloc_code;

  assign cq_left = cq_count - 6'(retired);
  assign alloc_thread = iss_thread;
  assign alloc_status = {2'b00, alloc_code};
  assign cq_tail_next = cq_tail + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      cq_tail <= '0;
      cq_count <= '0;
      cq_room <= 1'b1;
    end else begin
      alloc_valid <= alloc;
      cq_tail <= alloc ? cq_tail_next : cq_tail;
      cq_count <= alloc ? cq_left + 6'd1 : cq_left;
      cq_room <= alloc ? (cq_left < 6'(CQ_DEPTH - 1)) : (cq_left < 6'(CQ_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    alloc_index <= cq_tail;
    alloc_tag <= d_tag;
    alloc_code <= status[1:0];
    alloc_reports <= reports;
  end

  // operation progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_op <= 1'b0;
      fired <= 1'b0;
      mid_pair <= 1'b0;
    end else begin
      if (take) begin
        in_op <= 1'b0;
      end else if (step_go | go_load) begin
        in_op <= 1'b1;
      end
      if (take) begin
        fired <= 1'b0;
      end else if (fire) begin
        fired <= 1'b1;
      end
      if (step_go) begin
        mid_pair <= ~last_step;
      end
    end
  end

  // Everything that only moves on to the next pair is written on a fire, so
  // the late fire decision drives one enable and no data select.
  always_ff @(posedge clk) begin
    if (step_go) begin
      pend_q <= pend & ~read_now;
      chain_q <= chain;
    end
    if (step_go | go_load) begin
      cur_cq <= op_cq;
    end
    if (fire) begin
      pairs_left_q <= pairs_now - 5'd1;
      part_q <= (d_multi & ~part_last) ? part_now + 2'd1 : 2'd0;
      for (int k = 0; k < 6; k++) begin
        if (d_single) begin
          cur_reg[k] <= slot_reg[k] + 6'd2;
        end else if (d_multi & part_last) begin
          cur_reg[k] <= slot_reg[k] + 6'd1;
        end else begin
          cur_reg[k] <= slot_reg[k];
        end
      end
    end
  end

  // Chain records. A fire replaces its array's record, and a write to the
  // recorded register by the other array or by a load clears it.
  for (genvar a = 0; a < 2; a++) begin : g_record
    logic other_writes;
    logic load_writes;

    assign other_writes = fire & writes & arr_en[1-a]
                        & (rec_thread[a] == d_thread) & (rec_reg[a] == slot_reg[3*(1-a)+2]);
    assign load_writes = go_load & (rec_thread[a] == d_thread) & (rec_reg[a] == d_vd);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[a] <= 1'b0;
      end else if (fire & arr_en[a]) begin
        rec_valid[a] <= d_mac;
      end else if (other_writes | load_writes) begin
        rec_valid[a] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fire & arr_en[a]) begin
        rec_thread[a] <= d_thread;
        rec_reg[a] <= slot_reg[3*a+2];
      end
    end
  end

  // Reservation table: entry k holds the bookings for k cycles after the
  // issue cycle of the current decision.
  logic [3:0] book_bank [3:11];
  logic [1:0] book_arr [7:11];

  always_comb begin
    for (int k = 3; k <= 11; k++) begin
      book_bank[k] = '0;
    end
    for (int k = 7; k <= 11; k++) begin
      book_arr[k] = '0;
    end
    for (int w = 0; w < 5; w++) begin
      if (fire & writes & d_wsel[w]) begin
        book_bank[7+w] = wbank_hot[0] | wbank_hot[1];
        book_arr[7+w] = arr_en;
      end
    end
    if (go_load) begin
      book_bank[3] = load_bank;
      book_bank[4] = load_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 3; k <= 10; k++) begin
        res_bank[k] <= '0;
      end
      for (int k = 7; k <= 10; k++) begin
        res_arr[k] <= '0;
      end
    end else begin
      for (int k = 3; k < 10; k++) begin
        res_bank[k] <= res_bank[k+1] | book_bank[k+1];
      end
      res_bank[10] <= book_bank[11];
      for (int k = 7; k < 10; k++) begin
        res_arr[k] <= res_arr[k+1] | book_arr[k+1];
      end
      res_arr[10] <= book_arr[11];
    end
  end

  // abort state and reduction credit
  logic [2:0] credit_back;

  assign credit_back = red_credit + 3'(red_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= 1'b1;
      red_credit <= 3'd4;
    end else begin
      abort_q <= (abort_q & ~(go_restart & ~d_restart_stale)) | mem_in_reset;
      red_credit <= (fire & d_red) ? credit_back - 3'd1 : credit_back;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_rd_en <= '0;
      iss_fire <= '0;
      iss_write <= '0;
      iss_st_valid <= 1'b0;
      iss_ld_valid <= 1'b0;
    end else begin
      iss_rd_en <= step_go ? read_now : 6'd0;
      iss_fire <= fire ? arr_en : 2'b00;
      iss_write <= (fire & writes) ? arr_en : 2'b00;
      iss_st_valid <= go_store;
      iss_ld_valid <= go_load | go_load_second;
    end
  end

  // Fields that both arrays share are held once, the thread among them. Slot
  // D names the register that a micro-operation writes, so it doubles as the
  // write register.
  for (genvar a = 0; a < 2; a++) begin : g_issue
    always_ff @(posedge clk) begin
      iss_rd_reg_a[6*a +: 6] <= slot_reg[3*a];
      iss_rd_reg_b[6*a +: 6] <= slot_reg[3*a+1];
      iss_rd_reg_d[6*a +: 6] <= slot_reg[3*a+2];
      iss_chain[a] <= chain[a];
    end
  end

  always_ff @(posedge clk) begin
    iss_op <= d_aop;
    iss_high <= d_high;
    iss_ew <= d_ew;
    iss_signed <= d_signed;
    iss_sat <= d_sat;
    iss_redkind <= d_redkind;
    iss_part <= d_multi ? part_now : 2'd0;
    iss_multi <= d_multi;
    iss_wsel <= d_wsel;
    iss_cq <= op_cq;
    iss_thread <= d_thread;
    iss_st_reg <= d_va;
    iss_ld_reg <= d_vd;
    iss_ld_half <= go_load_second;
  end

  // Release schedule. A write issued in cycle c lands in cycle X = c + W
  // and its count is lowered at the end of cycle X - 5, so the first reader
  // that sees the lower count issues in X - 3 and meets the write in the
  // bank in X, where the bypass hands over the new words. Entry k holds the
  // writes released at the end of k cycles from now, loaded from the issue
  // register at k = W - 6.
  logic [1:0]  due_valid [6];
  logic [15:0] due_reg [6];
  logic [15:0] written_reg;

  assign written_reg = {iss_thread, iss_rd_reg_d[11:6], iss_thread, iss_rd_reg_d[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        due_valid[k] <= '0;
      end
    end else begin
      due_valid[0] <= due_valid[1];
      for (int k = 1; k < 5; k++) begin
        due_valid[k] <= due_valid[k+1] | (iss_wsel[k-1] ? iss_write : 2'b00);
      end
      due_valid[5] <= iss_wsel[4] ? iss_write : 2'b00;
    end
  end

  // The result path bookings leave each entry at most one write per array.
  always_ff @(posedge clk) begin
    due_reg[0] <= due_reg[1];
    for (int k = 1; k < 5; k++) begin
      for (int a = 0; a < 2; a++) begin
        if (iss_wsel[k-1] & iss_write[a]) begin
          due_reg[k][8*a +: 8] <= written_reg[8*a +: 8];
        end else begin
          due_reg[k][8*a +: 8] <= due_reg[k+1][8*a +: 8];
        end
      end
    end
    due_reg[5] <= written_reg;
  end

  // Load halves land in c + 3 and c + 4, before the first read or write of
  // any younger operation (its issue is two decisions later), so a load
  // never raises a count.
  valu_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .inc_valid(iss_write),
    .inc_reg(written_reg),
    .dec_valid(due_valid[0]),
    .dec_reg(due_reg[0]),
    .busy(busy)
  );

  // bookings never overlap and credits stay in range
  logic double_book;

  always_comb begin
    double_book = 1'b0;
    for (int k = 3; k < 10; k++) begin
      double_book = double_book | |(res_bank[k+1] & book_bank[k+1]);
    end
    for (int k = 7; k < 10; k++) begin
      double_book = double_book | |(res_arr[k+1] & book_arr[k+1]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !double_book);
  assert property (@(posedge clk) disable iff (!rst_n) red_credit <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) !(go_load & step_go));

  // a chain decided at the first read still holds at the fire
  assert property (@(posedge clk) disable iff (!rst_n) fire |-> (chain == chain_now));

  // Every write report matches the schedule: an array write released at the
  // end of cycle X - 5 reports in X + 2, a load half in c + 5.
  for (genvar a = 0; a < 2; a++) begin : g_report_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n, 7) |-> (rep_valid[a] == $past(due_valid[0][a], 7)));
    assert property (@(posedge clk) disable iff (!rst_n)
      ($past(rst_n, 7) & rep_valid[a]) |-> (rep_reg[8*a +: 8] == $past(due_reg[0][8*a +: 8], 7)));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 5) |-> (rep_valid[2] == $past(iss_ld_valid, 5)));
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 5) & rep_valid[2]) |-> (rep_reg[23:16] == $past({iss_thread, iss_ld_reg}, 5)));

endmodule
