`timescale 1ns/1ps

import valu_pkg::*;
import valu_model_pkg::*;

// One bank read: the entry read in cycle L + 2 and the data it returned.
class lane_read;
  int bank;
  int entry;
  slice_t data;
  logic [7:0] known;
  bit slot_use;
  bit store_use;
endclass

// One micro-operation fired on an array, with the slot reads it uses.
class lane_uop;
  logic [2:0] aop;
  logic high;
  logic [1:0] ew;
  logic sgn;
  logic sat;
  logic [1:0] redkind;
  logic chain;
  logic [2:0] part;
  logic [7:0] wr_reg;
  logic [4:0] cq;
  int array;
  lane_read slot_a;
  lane_read slot_b;
  lane_read slot_d;
  lane_uop previous;
  slice_t result;
  bit known;
  bit computed;
endclass

// A register write in one cycle: up to two array results merged by word
// masks, or a load half.
class lane_write;
  int bank;
  int entry;
  lane_uop uops[$];
  logic [7:0] masks[$];
  bit load;
  logic [7:0] load_mask;
  slice_t load_data;
endclass

// Work for the arrays: the slot reads it needs before its first fire, then
// fire groups of one micro-operation or an array pair each.
class lane_job;
  logic [7:0] need_reg[$];
  int need_array[$];
  int need_slot[$];
  bit need_done[$];
  lane_uop uops[$];
  int width = 1;
  int next_group = 0;
endclass

// The sequencer's role at the lane pins, with legal schedules only, and the
// expected outputs of every cycle. Cycle tables are indexed by cycle modulo
// 64, which is far beyond the longest latency.
class valu_lane_env;

  localparam int HORIZON = 64;

  // register file image: bank, entry
  slice_t bank_data [4][64];
  logic [7:0] bank_known [4][64];

  // reservations and expectations per cycle
  int read_entry [HORIZON][4];
  lane_read read_obj [HORIZON][4];
  lane_write writes [HORIZON][4];
  bit result_busy [HORIZON][2];
  bit std_busy [HORIZON];
  logic [2:0] wbk_valid [HORIZON];
  logic [7:0] wbk_reg [HORIZON][3];
  logic [4:0] wbk_cq [HORIZON][3];
  lane_read std_read [HORIZON];
  bit std_high [HORIZON];
  lane_uop rdp_uop [HORIZON];

  // array state
  lane_read slot [2][3];
  lane_job array_job [2];
  lane_job pair_job;
  bit fired [2];
  lane_uop last_fire [2];
  bit chain_open [2];

  // pins of the current cycle
  logic [5:0] pin_rd_en;
  logic [15:0] pin_rd_reg_a;
  logic [15:0] pin_rd_reg_b;
  logic [15:0] pin_rd_reg_d;
  logic [1:0] pin_fire;
  logic [5:0] pin_op;
  logic [1:0] pin_high;
  logic [3:0] pin_ew;
  logic [1:0] pin_signed;
  logic [1:0] pin_sat;
  logic [3:0] pin_redkind;
  logic [1:0] pin_chain;
  logic [5:0] pin_sub;
  logic [15:0] pin_wr_reg;
  logic [9:0] pin_cq;
  logic pin_st_valid;
  logic [7:0] pin_st_reg;
  logic pin_ldw_valid;
  logic [7:0] pin_ldw_reg;
  logic pin_ldw_half;
  logic [4:0] pin_ldw_cq;
  logic [127:0] pin_ldw_data;

  // generator
  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;
  int mode = 0;
  bit generating = 1'b0;
  int load_pct = 15;
  int store_pct = 10;
  int meet_pct = 20;
  int job_pct = 70;
  logic [7:0] pool[$];

  // results
  int errors = 0;
  int fires = 0;
  int wbk_checked = 0;
  int std_checked = 0;
  int rdp_checked = 0;
  int unchecked = 0;
  int cycle = 0;

  // reads that met a write of their entry, by writer and by consumer
  localparam int BYPASS_LOAD = 0;
  localparam int BYPASS_ARRAY = 1;
  localparam int BYPASS_PART = 2;
  localparam int BYPASS_PAIR = 3;
  int bypass_slot [4] = '{0, 0, 0, 0};
  int bypass_store [4] = '{0, 0, 0, 0};

  localparam int MODE_RANDOM = 0;
  localparam int MODE_CHAIN = 1;
  localparam int MODE_PAIRS = 2;

  function new(int seed);
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    for (int t = 0; t < THREADS; t++)
      for (int r = 0; r < 64; r++)
        if (r < 8 || (r >= 28 && r < 36) || r >= 56)
          pool.push_back({2'(t), 6'(r)});
    clear_schedule();
    forget_all();
  endfunction

  function logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return rnd_range(0, 99) < percent;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function void forget_all();
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 64; e++)
        bank_known[b][e] = '0;
  endfunction

  function void clear_schedule();
    for (int c = 0; c < HORIZON; c++) begin
      for (int b = 0; b < 4; b++) begin
        read_entry[c][b] = -1;
        read_obj[c][b] = null;
        writes[c][b] = null;
      end
      result_busy[c][0] = 1'b0;
      result_busy[c][1] = 1'b0;
      std_busy[c] = 1'b0;
      wbk_valid[c] = '0;
      std_read[c] = null;
      rdp_uop[c] = null;
    end
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < 3; s++)
        slot[a][s] = null;
      array_job[a] = null;
      last_fire[a] = null;
      chain_open[a] = 1'b0;
    end
    pair_job = null;
  endfunction

  function bit idle();
    return array_job[0] == null && array_job[1] == null && pair_job == null;
  endfunction

  // random data with FP32 values near one another, special values and
  // saturating integer patterns
  function logic [31:0] rand_word();
    logic [31:0] bits;
    bits = rnd();
    case (rnd_range(0, 9))
      0, 1: return bits;
      2: begin
        case (rnd_range(0, 9))
          0: return 32'h0000_0000;
          1: return 32'h8000_0000;
          2: return 32'h7F80_0000;
          3: return 32'hFF80_0000;
          4: return 32'h7FC1_2345;
          5: return 32'h0000_0100;
          6: return 32'h0080_0000;
          7: return 32'h7F7F_FFFF;
          8: return 32'h3F80_0000;
          default: return 32'hFFFF_FFFF;
        endcase
      end
      3, 4, 5: return {bits[31], 8'(rnd_range(124, 130)), bits[22:0]};
      6: return {bits[31], 8'(rnd_range(0, 5)), bits[22:0]};
      7: return {bits[31], 8'(rnd_range(250, 255)), bits[22:0]};
      default: return {bits[31] ? 8'h7F : 8'h80, bits[30] ? 8'hFF : 8'h00, bits[15:8], bits[29] ? 8'h80 : 8'h7F};
    endcase
  endfunction

  function logic [7:0] pick_reg();
    return pool[rnd_range(0, pool.size() - 1)];
  endfunction

  function logic [7:0] pick_same_bank(logic [7:0] register_id);
    logic [7:0] other;
    for (int attempt = 0; attempt < 40; attempt++) begin
      other = pick_reg();
      if (other[1:0] == register_id[1:0] && other != register_id)
        return other;
    end
    return register_id;
  endfunction

  // A register of an entry that some bank writes in cycle when, to make a
  // read meet that write. Falls back to a random register.
  function logic [7:0] written_reg(int when);
    int first;
    int bank;
    first = rnd_range(0, 3);
    for (int k = 0; k < 4; k++) begin
      bank = (first + k) % 4;
      if (writes[when % HORIZON][bank] != null)
        return {6'(writes[when % HORIZON][bank].entry), 2'(bank)};
    end
    return pick_reg();
  endfunction

  // a register that some bank reads in cycle when
  function logic [7:0] read_reg(int when);
    int first;
    int bank;
    first = rnd_range(0, 3);
    for (int k = 0; k < 4; k++) begin
      bank = (first + k) % 4;
      if (read_entry[when % HORIZON][bank] >= 0)
        return {6'(read_entry[when % HORIZON][bank]), 2'(bank)};
    end
    return pick_reg();
  endfunction

  function int bank_of(logic [7:0] register_id);
    return int'(register_id[1:0]);
  endfunction

  function int entry_of(logic [7:0] register_id);
    return int'(register_id[7:2]);
  endfunction

  // cycle start: clear the pins and the slot of this cycle in every table
  function void begin_cycle(int now);
    int c;
    cycle = now;
    pin_rd_en = '0;
    pin_rd_reg_a = 16'(rnd());
    pin_rd_reg_b = 16'(rnd());
    pin_rd_reg_d = 16'(rnd());
    pin_fire = '0;
    pin_op = 6'(rnd());
    pin_high = 2'(rnd());
    pin_ew = 4'(rnd());
    pin_signed = 2'(rnd());
    pin_sat = 2'(rnd());
    pin_redkind = 4'(rnd());
    pin_chain = 2'(rnd());
    pin_sub = 6'(rnd());
    pin_wr_reg = 16'(rnd());
    pin_cq = 10'(rnd());
    pin_st_valid = 1'b0;
    pin_st_reg = 8'(rnd());
    pin_ldw_valid = 1'b0;
    pin_ldw_reg = 8'(rnd());
    pin_ldw_half = 1'(rnd());
    pin_ldw_cq = 5'(rnd());
    for (int k = 0; k < 4; k++)
      pin_ldw_data[32*k +: 32] = rnd();
    fired[0] = 1'b0;
    fired[1] = 1'b0;
    c = now % HORIZON;
    for (int b = 0; b < 4; b++) begin
      read_entry[c][b] = -1;
      read_obj[c][b] = null;
    end
  endfunction

  // bank reads

  function bit read_free(int bank, int entry);
    int c;
    c = cycle % HORIZON;
    return read_entry[c][bank] < 0 || read_entry[c][bank] == entry;
  endfunction

  function lane_read read_bank(int bank, int entry);
    int c;
    c = cycle % HORIZON;
    if (read_obj[c][bank] == null) begin
      read_obj[c][bank] = new();
      read_obj[c][bank].bank = bank;
      read_obj[c][bank].entry = entry;
      read_entry[c][bank] = entry;
    end
    return read_obj[c][bank];
  endfunction

  function void request_slot(int array, int slot_index, logic [7:0] register_id);
    lane_read read;
    read = read_bank(bank_of(register_id), entry_of(register_id));
    read.slot_use = 1'b1;
    slot[array][slot_index] = read;
    pin_rd_en[3 * array + slot_index] = 1'b1;
    case (slot_index)
      0: pin_rd_reg_a[8*array +: 8] = register_id;
      1: pin_rd_reg_b[8*array +: 8] = register_id;
      default: pin_rd_reg_d[8*array +: 8] = register_id;
    endcase
  endfunction

  // writes

  function bit write_free(int when, int bank);
    return writes[when % HORIZON][bank] == null;
  endfunction

  function void load_write(logic [7:0] register_id, bit half, slice_t data);
    lane_write write;
    int when;
    when = cycle + 1;
    write = new();
    write.bank = bank_of(register_id);
    write.entry = entry_of(register_id);
    write.load = 1'b1;
    write.load_mask = half ? 8'hF0 : 8'h0F;
    write.load_data = data;
    writes[when % HORIZON][write.bank] = write;
    expect_wbk(when + 1, 2, register_id, pin_ldw_cq);
    chain_break(register_id);
  endfunction

  function void expect_wbk(int when, int writer, logic [7:0] register_id, logic [4:0] cq);
    int c;
    c = when % HORIZON;
    wbk_valid[c][writer] = 1'b1;
    wbk_reg[c][writer] = register_id;
    wbk_cq[c][writer] = cq;
  endfunction

  function void chain_break(logic [7:0] register_id);
    for (int a = 0; a < 2; a++)
      if (last_fire[a] != null && last_fire[a].wr_reg == register_id)
        chain_open[a] = 1'b0;
  endfunction

  // load halves and store reads

  function void try_load();
    logic [7:0] register_id;
    slice_t data;
    bit half;
    if (chance(meet_pct))
      register_id = read_reg(cycle - 1);
    else
      register_id = pick_reg();
    if (!write_free(cycle + 1, bank_of(register_id)))
      return;
    half = chance(50);
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = rand_word();
    data[255:128] = data[127:0];
    pin_ldw_valid = 1'b1;
    pin_ldw_reg = register_id;
    pin_ldw_half = half;
    pin_ldw_cq = 5'(rnd());
    pin_ldw_data = data[127:0];
    load_write(register_id, half, data);
  endfunction

  function bit try_store(logic [7:0] register_id);
    int c;
    if (!read_free(bank_of(register_id), entry_of(register_id)))
      return 1'b0;
    if (std_busy[(cycle + 4) % HORIZON] || std_busy[(cycle + 5) % HORIZON])
      return 1'b0;
    c = (cycle + 4) % HORIZON;
    std_busy[c] = 1'b1;
    std_read[c] = read_bank(bank_of(register_id), entry_of(register_id));
    std_read[c].store_use = 1'b1;
    std_high[c] = 1'b0;
    c = (cycle + 5) % HORIZON;
    std_busy[c] = 1'b1;
    std_read[c] = std_read[(cycle + 4) % HORIZON];
    std_high[c] = 1'b1;
    pin_st_valid = 1'b1;
    pin_st_reg = register_id;
    return 1'b1;
  endfunction

  // jobs

  function lane_uop make_uop(logic [2:0] aop, logic [1:0] ew, logic [7:0] wr_reg, int array);
    lane_uop uop;
    uop = new();
    uop.aop = aop;
    uop.ew = ew;
    uop.high = 1'(rnd());
    uop.sgn = 1'(rnd());
    uop.sat = 1'(rnd());
    uop.redkind = 2'(rnd());
    uop.chain = 1'b0;
    uop.part = '0;
    uop.wr_reg = wr_reg;
    uop.cq = 5'(rnd());
    uop.array = array;
    return uop;
  endfunction

  function void add_need(lane_job job, int array, int slot_index, logic [7:0] register_id);
    job.need_reg.push_back(register_id);
    job.need_array.push_back(array);
    job.need_slot.push_back(slot_index);
    job.need_done.push_back(1'b0);
  endfunction

  // One micro-operation on one array: add, sub, mul at s = 8, mac or reduce,
  // or the parts of an FP32 or wide multiply register on this array alone.
  function lane_job single_job(int array, int kind, logic [7:0] va, logic [7:0] vb, logic [7:0] vd);
    lane_job job;
    lane_uop uop;
    lane_uop first;
    int parts;
    logic [2:0] aop;
    logic [1:0] ew;
    job = new();
    ew = 2'(rnd());
    case (kind)
      0: aop = chance(50) ? AOP_ADD : AOP_SUB;
      1: aop = AOP_MUL;
      2: aop = AOP_MAC;
      3: aop = AOP_RED;
      4: aop = 3'(rnd_range(4, 6));
      default: aop = AOP_MUL;
    endcase
    if (kind == 1)
      ew = EW_8;
    if (kind == 5)
      ew = 2'(rnd_range(1, 2));
    uop = make_uop(aop, ew, vd, array);
    add_need(job, array, 0, va);
    if (kind != 3)
      add_need(job, array, 1, vb);
    if (kind == 2) begin
      if (chain_open[array] && last_fire[array].wr_reg == vd && chance(60))
        uop.chain = 1'b1;
      else
        add_need(job, array, 2, vd);
    end
    parts = (kind >= 4) ? valu_alu::parts_of(uop.aop, uop.ew) : 1;
    first = uop;
    for (int p = 0; p < parts; p++) begin
      if (p > 0) begin
        uop = make_uop(first.aop, first.ew, vd, array);
        uop.sgn = first.sgn;
        uop.high = first.high;
      end
      uop.part = 3'(p);
      job.uops.push_back(uop);
      if (kind >= 4 && chance(40))
        break;
    end
    return job;
  endfunction

  // The parts of one FP32 or wide multiply register on the array pair, part
  // 2j on array 0 and 2j + 1 on array 1, with one merged write per pair.
  function lane_job pair_work(logic [2:0] aop, logic [1:0] ew, logic [7:0] va, logic [7:0] vb,
                              logic [7:0] vd);
    lane_job job;
    lane_uop uop;
    int parts;
    logic sgn;
    logic high;
    job = new();
    job.width = 2;
    add_need(job, 0, 0, va);
    add_need(job, 0, 1, vb);
    add_need(job, 1, 0, va);
    add_need(job, 1, 1, vb);
    parts = valu_alu::parts_of(aop, ew);
    sgn = 1'(rnd());
    high = 1'(rnd());
    for (int j = 0; j < parts / 2; j++)
      for (int a = 0; a < 2; a++) begin
        uop = make_uop(aop, ew, vd, a);
        uop.sgn = sgn;
        uop.high = high;
        uop.part = 3'(2 * j + a);
        job.uops.push_back(uop);
      end
    return job;
  endfunction

  // issue every read of a job whose bank is free in this cycle
  function bit job_reads(lane_job job);
    bit all_done;
    logic [7:0] register_id;
    all_done = 1'b1;
    for (int i = 0; i < job.need_reg.size(); i++) begin
      if (job.need_done[i])
        continue;
      register_id = job.need_reg[i];
      if (read_free(bank_of(register_id), entry_of(register_id))) begin
        request_slot(job.need_array[i], job.need_slot[i], register_id);
        job.need_done[i] = 1'b1;
      end else begin
        all_done = 1'b0;
      end
    end
    return all_done;
  endfunction

  // fire the next group of a job if its write cycle and result paths are free
  function bit job_fire(lane_job job);
    lane_uop group[$];
    lane_uop uop;
    lane_write write;
    int latency;
    int when;
    int bank;
    int entry;
    for (int g = 0; g < job.width; g++)
      group.push_back(job.uops[job.width * job.next_group + g]);
    uop = group[0];
    bank = bank_of(uop.wr_reg);
    entry = entry_of(uop.wr_reg);
    if (uop.aop != AOP_RED) begin
      latency = valu_alu::micro_latency(uop.aop, uop.ew);
      when = cycle + latency - 1;
      if (!write_free(when, bank))
        return 1'b0;
      foreach (group[g])
        if (result_busy[when % HORIZON][group[g].array])
          return 1'b0;
      write = new();
      write.bank = bank;
      write.entry = entry;
      write.load = 1'b0;
      writes[when % HORIZON][bank] = write;
    end
    foreach (group[g]) begin
      uop = group[g];
      uop.slot_a = slot[uop.array][0];
      uop.slot_b = slot[uop.array][1];
      uop.slot_d = slot[uop.array][2];
      if (uop.chain)
        uop.previous = last_fire[uop.array];
      pin_fire[uop.array] = 1'b1;
      pin_op[3*uop.array +: 3] = uop.aop;
      pin_high[uop.array] = uop.high;
      pin_ew[2*uop.array +: 2] = uop.ew;
      pin_signed[uop.array] = uop.sgn;
      pin_sat[uop.array] = uop.sat;
      pin_redkind[2*uop.array +: 2] = uop.redkind;
      pin_chain[uop.array] = uop.chain;
      pin_sub[3*uop.array +: 3] = uop.part;
      pin_wr_reg[8*uop.array +: 8] = uop.wr_reg;
      pin_cq[5*uop.array +: 5] = uop.cq;
      fired[uop.array] = 1'b1;
      fires++;
      if (uop.aop == AOP_RED) begin
        rdp_uop[(cycle + 8) % HORIZON] = uop;
      end else begin
        write.uops.push_back(uop);
        write.masks.push_back(valu_alu::part_mask(uop.aop, uop.ew, uop.part));
        result_busy[when % HORIZON][uop.array] = 1'b1;
        expect_wbk(when + 1, uop.array, uop.wr_reg, uop.cq);
      end
    end
    foreach (group[g]) begin
      uop = group[g];
      if (uop.aop != AOP_RED)
        chain_break(uop.wr_reg);
      last_fire[uop.array] = uop;
      chain_open[uop.array] = uop.aop == AOP_MAC;
    end
    job.next_group++;
    return 1'b1;
  endfunction

  // returns 1 when the job has fired its last group
  function bit job_step(lane_job job);
    if (job.next_group == 0 && !job_reads(job))
      return 1'b0;
    if (!job_fire(job))
      return 1'b0;
    return job.next_group * job.width == job.uops.size();
  endfunction

  function void new_jobs();
    logic [7:0] va;
    logic [7:0] vb;
    logic [7:0] vd;
    int kind;
    for (int a = 0; a < 2; a++) begin
      if (pair_job != null || array_job[a] != null || fired[a] || !chance(job_pct))
        continue;
      va = chance(meet_pct) ? written_reg(cycle + 3) : pick_reg();
      vb = chance(15) ? va : pick_reg();
      if (chance(meet_pct / 2))
        vb = written_reg(cycle + 3);
      vd = pick_reg();
      case (mode)
        MODE_CHAIN: begin
          vd = {2'd0, 6'(32 + a)};
          va = {2'd0, 6'(4 + a)};
          vb = {2'd0, 6'(6 + a)};
          if (chance(10))
            vd = {2'd1, 6'(32 + 2 * a)};
          array_job[a] = single_job(a, 2, va, vb, vd);
        end
        MODE_PAIRS: begin
          if (a == 0 && array_job[1] == null && !fired[1] && chance(70)) begin
            if (chance(40))
              vb = pick_same_bank(va);
            if (chance(50))
              pair_job = pair_work(3'(rnd_range(4, 6)), EW_8, va, vb, vd);
            else
              pair_job = pair_work(AOP_MUL, 2'(rnd_range(1, 2)), va, vb, vd);
          end else begin
            array_job[a] = single_job(a, chance(50) ? 4 : 5, va, vb, vd);
          end
        end
        default: begin
          kind = rnd_range(0, 9);
          if (kind >= 8 && a == 0 && array_job[1] == null && !fired[1]) begin
            if (chance(50))
              pair_job = pair_work(3'(rnd_range(4, 6)), EW_8, va, vb, vd);
            else
              pair_job = pair_work(AOP_MUL, 2'(rnd_range(1, 2)), va, vb, vd);
          end else begin
            case (kind)
              0, 1, 2: kind = 0;
              3: kind = 1;
              4, 5: kind = 2;
              6: kind = a == 0 ? 3 : 0;
              7: kind = 4;
              default: kind = 5;
            endcase
            if (kind == 2 && chain_open[a] && chance(60))
              vd = last_fire[a].wr_reg;
            array_job[a] = single_job(a, kind, va, vb, vd);
          end
        end
      endcase
    end
  endfunction

  // the pins of one cycle
  function void plan_cycle(int now);
    begin_cycle(now);
    if (generating && chance(load_pct))
      try_load();
    if (generating && chance(store_pct))
      void'(try_store(chance(meet_pct) ? written_reg(cycle + 2) : pick_reg()));
    if (pair_job != null) begin
      if (job_step(pair_job))
        pair_job = null;
    end else begin
      for (int a = 0; a < 2; a++)
        if (array_job[a] != null && job_step(array_job[a]))
          array_job[a] = null;
    end
    if (generating)
      new_jobs();
  endfunction

  // Model of the banks. A read of an entry that is written in the same cycle
  // takes the written words from the write and the rest from the bank, so
  // the writes of a cycle go in before its reads are resolved.

  function void compute(lane_uop uop);
    slice_t acc;
    bit known;
    if (uop.computed)
      return;
    known = uop.slot_a != null && uop.slot_a.known == 8'hFF;
    if (uop.aop != AOP_RED)
      known = known && uop.slot_b != null && uop.slot_b.known == 8'hFF;
    if (uop.aop == AOP_MAC) begin
      if (uop.chain) begin
        compute(uop.previous);
        acc = uop.previous.result;
        known = known && uop.previous.known;
      end else begin
        known = known && uop.slot_d != null && uop.slot_d.known == 8'hFF;
        acc = uop.slot_d == null ? '0 : uop.slot_d.data;
      end
    end
    if (known)
      uop.result = valu_alu::micro_op(uop.aop, uop.high, uop.ew, uop.sgn, uop.sat,
                                      uop.slot_a.data, uop.slot_b.data, acc);
    else
      uop.result = '0;
    uop.known = known;
    uop.computed = 1'b1;
  endfunction

  function void model_cycle(int now);
    lane_read read;
    lane_write write;
    int c;
    c = now % HORIZON;
    for (int b = 0; b < 4; b++) begin
      write = writes[c][b];
      if (write == null)
        continue;
      if (write.load) begin
        bank_data[b][write.entry] = valu_alu::word_merge(bank_data[b][write.entry],
                                                         write.load_data, write.load_mask);
        bank_known[b][write.entry] = bank_known[b][write.entry] | write.load_mask;
      end
      foreach (write.uops[i]) begin
        compute(write.uops[i]);
        bank_data[b][write.entry] = valu_alu::word_merge(bank_data[b][write.entry],
                                                         write.uops[i].result, write.masks[i]);
        if (write.uops[i].known)
          bank_known[b][write.entry] = bank_known[b][write.entry] | write.masks[i];
        else
          bank_known[b][write.entry] = bank_known[b][write.entry] & ~write.masks[i];
      end
    end
    c = (now + HORIZON - 2) % HORIZON;
    for (int b = 0; b < 4; b++) begin
      read = read_obj[c][b];
      if (read == null)
        continue;
      read.data = bank_data[b][read.entry];
      read.known = bank_known[b][read.entry];
      write = writes[now % HORIZON][b];
      if (write != null && write.entry == read.entry)
        count_bypass(read, write);
    end
    c = now % HORIZON;
    for (int b = 0; b < 4; b++)
      writes[c][b] = null;
  endfunction

  // A read that meets a write of its entry in the same cycle
  function void count_bypass(lane_read read, lane_write write);
    int kind;
    if (write.load)
      kind = BYPASS_LOAD;
    else if (write.uops.size() > 1)
      kind = BYPASS_PAIR;
    else if (write.masks[0] != 8'hFF)
      kind = BYPASS_PART;
    else
      kind = BYPASS_ARRAY;
    if (read.slot_use)
      bypass_slot[kind]++;
    if (read.store_use)
      bypass_store[kind]++;
  endfunction

  // outputs of one cycle against the expectations
  function void check_cycle(int now, logic [2:0] seen_wbk_valid, logic [23:0] seen_wbk_reg,
                            logic [14:0] seen_wbk_cq, logic seen_std_valid,
                            logic [127:0] seen_std_data, logic seen_rdp_valid,
                            logic [63:0] seen_rdp_data, bit judge);
    int c;
    lane_read read;
    lane_uop uop;
    logic [127:0] expected_line;
    logic [3:0] known_words;
    logic [63:0] partial;
    c = now % HORIZON;
    if (judge) begin
      if (seen_wbk_valid !== wbk_valid[c])
        fail($sformatf("wbk_valid %b, expected %b", seen_wbk_valid, wbk_valid[c]));
      for (int w = 0; w < 3; w++)
        if (wbk_valid[c][w] && seen_wbk_valid[w] === 1'b1) begin
          wbk_checked++;
          if (seen_wbk_reg[8*w +: 8] !== wbk_reg[c][w] || seen_wbk_cq[5*w +: 5] !== wbk_cq[c][w])
            fail($sformatf("write report %0d: register %h cq %0d, expected %h cq %0d", w,
                           seen_wbk_reg[8*w +: 8], seen_wbk_cq[5*w +: 5], wbk_reg[c][w],
                           wbk_cq[c][w]));
        end
      if (seen_std_valid !== std_busy[c])
        fail($sformatf("std_valid %b, expected %b", seen_std_valid, std_busy[c]));
      if (std_busy[c] && seen_std_valid === 1'b1) begin
        read = std_read[c];
        expected_line = std_high[c] ? read.data[255:128] : read.data[127:0];
        known_words = std_high[c] ? read.known[7:4] : read.known[3:0];
        for (int k = 0; k < 4; k++)
          if (known_words[k] && seen_std_data[32*k +: 32] !== expected_line[32*k +: 32])
            fail($sformatf("std_data word %0d of bank %0d entry %0d: %h, expected %h", k,
                           read.bank, read.entry, seen_std_data[32*k +: 32],
                           expected_line[32*k +: 32]));
        if (known_words == 4'hF)
          std_checked++;
        else
          unchecked++;
      end
      if (seen_rdp_valid !== (rdp_uop[c] != null))
        fail($sformatf("rdp_valid %b, expected %b", seen_rdp_valid, rdp_uop[c] != null));
      if (rdp_uop[c] != null && seen_rdp_valid === 1'b1) begin
        uop = rdp_uop[c];
        if (uop.slot_a.known == 8'hFF) begin
          partial = valu_alu::red_partial(uop.slot_a.data, uop.ew, uop.sgn, uop.redkind);
          rdp_checked++;
          if (seen_rdp_data !== partial)
            fail($sformatf("rdp_data %h, expected %h (ew %0d signed %0d kind %0d)",
                           seen_rdp_data, partial, uop.ew, uop.sgn, uop.redkind));
        end else begin
          unchecked++;
        end
      end
    end
    wbk_valid[c] = '0;
    std_busy[c] = 1'b0;
    std_read[c] = null;
    rdp_uop[c] = null;
    result_busy[c][0] = 1'b0;
    result_busy[c][1] = 1'b0;
  endfunction

endclass

// Self-checking testbench of valu_lane. The environment plays the
// sequencer at the lane pins and checks every write report, store line and
// reduction partial in its exact cycle.
module valu_lane_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3*LANE_ARRAYS-1:0] iss_rd_en = '0;
  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_a = '0;
  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_b = '0;
  logic [8*LANE_ARRAYS-1:0] iss_rd_reg_d = '0;
  logic [LANE_ARRAYS-1:0] iss_fire = '0;
  logic [3*LANE_ARRAYS-1:0] iss_op = '0;
  logic [LANE_ARRAYS-1:0] iss_high = '0;
  logic [2*LANE_ARRAYS-1:0] iss_ew = '0;
  logic [LANE_ARRAYS-1:0] iss_signed = '0;
  logic [LANE_ARRAYS-1:0] iss_sat = '0;
  logic [2*LANE_ARRAYS-1:0] iss_redkind = '0;
  logic [LANE_ARRAYS-1:0] iss_chain = '0;
  logic [3*LANE_ARRAYS-1:0] iss_sub = '0;
  logic [8*LANE_ARRAYS-1:0] iss_wr_reg = '0;
  logic [5*LANE_ARRAYS-1:0] iss_cq = '0;
  logic iss_st_valid = 1'b0;
  logic [7:0] iss_st_reg = '0;
  logic ldw_valid = 1'b0;
  logic [7:0] ldw_reg = '0;
  logic ldw_half = 1'b0;
  logic [4:0] ldw_cq = '0;
  logic [127:0] ldw_data = '0;
  logic std_valid;
  logic [127:0] std_data;
  logic rdp_valid;
  logic [63:0] rdp_data;
  logic [2:0] wbk_valid;
  logic [23:0] wbk_reg;
  logic [14:0] wbk_cq;
  logic scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  valu_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .iss_rd_en(iss_rd_en),
    .iss_rd_reg_a(iss_rd_reg_a),
    .iss_rd_reg_b(iss_rd_reg_b),
    .iss_rd_reg_d(iss_rd_reg_d),
    .iss_fire(iss_fire),
    .iss_op(iss_op),
    .iss_high(iss_high),
    .iss_ew(iss_ew),
    .iss_signed(iss_signed),
    .iss_sat(iss_sat),
    .iss_redkind(iss_redkind),
    .iss_chain(iss_chain),
    .iss_sub(iss_sub),
    .iss_wr_reg(iss_wr_reg),
    .iss_cq(iss_cq),
    .iss_st_valid(iss_st_valid),
    .iss_st_reg(iss_st_reg),
    .ldw_valid(ldw_valid),
    .ldw_reg(ldw_reg),
    .ldw_half(ldw_half),
    .ldw_cq(ldw_cq),
    .ldw_data(ldw_data),
    .std_valid(std_valid),
    .std_data(std_data),
    .rdp_valid(rdp_valid),
    .rdp_data(rdp_data),
    .wbk_valid(wbk_valid),
    .wbk_reg(wbk_reg),
    .wbk_cq(wbk_cq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period = 0.7407;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.7407;
    #0.05;
    forever begin
      #(period / 2.0) core_clk = 1'b1;
      #(period / 2.0) core_clk = 1'b0;
    end
  end

  int seed = 1;
  string test_name = "random";
  valu_lane_env env;
  int cycle = 0;
  int judge_from = 1 << 30;

  // Every cycle: drive the pins just after the edge, run the bank model,
  // then sample the outputs before the next edge.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    env = new(seed);
    forever begin
      @(posedge core_clk);
      cycle++;
      #(period / 8.0);
      env.plan_cycle(cycle);
      drive();
      env.model_cycle(cycle);
      @(negedge core_clk);
      if (cycle >= judge_from && $isunknown({wbk_valid, std_valid, rdp_valid}))
        env.fail("wbk_valid, std_valid or rdp_valid unknown");
      env.check_cycle(cycle, wbk_valid, wbk_reg, wbk_cq, std_valid, std_data, rdp_valid,
                      rdp_data, cycle >= judge_from);
    end
  end

  task automatic drive();
    iss_rd_en = env.pin_rd_en;
    iss_rd_reg_a = env.pin_rd_reg_a;
    iss_rd_reg_b = env.pin_rd_reg_b;
    iss_rd_reg_d = env.pin_rd_reg_d;
    iss_fire = env.pin_fire;
    iss_op = env.pin_op;
    iss_high = env.pin_high;
    iss_ew = env.pin_ew;
    iss_signed = env.pin_signed;
    iss_sat = env.pin_sat;
    iss_redkind = env.pin_redkind;
    iss_chain = env.pin_chain;
    iss_sub = env.pin_sub;
    iss_wr_reg = env.pin_wr_reg;
    iss_cq = env.pin_cq;
    iss_st_valid = env.pin_st_valid;
    iss_st_reg = env.pin_st_reg;
    ldw_valid = env.pin_ldw_valid;
    ldw_reg = env.pin_ldw_reg;
    ldw_half = env.pin_ldw_half;
    ldw_cq = env.pin_ldw_cq;
    ldw_data = env.pin_ldw_data;
  endtask

  // tasks of the test sequence, run between cycles

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic drain();
    env.generating = 1'b0;
    wait_cycles(16);
  endtask

  // load every register of the pool, one half a cycle
  task automatic fill_pool();
    int index;
    int half;
    index = 0;
    half = 0;
    env.generating = 1'b0;
    while (index < env.pool.size()) begin
      @(posedge core_clk);
      #(period / 4.0);
      if (env.writes[(cycle + 1) % valu_lane_env::HORIZON][env.bank_of(env.pool[index])] != null)
        continue;
      load_now(env.pool[index], half);
      half++;
      if (half == 2) begin
        half = 0;
        index++;
      end
    end
  endtask

  // a load half placed on the pins of the current cycle
  task automatic load_now(logic [7:0] register_id, int half);
    slice_t data;
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = env.rand_word();
    data[255:128] = data[127:0];
    load_data_now(register_id, half, data);
  endtask

  task automatic load_data_now(logic [7:0] register_id, int half, slice_t data);
    env.pin_ldw_valid = 1'b1;
    env.pin_ldw_reg = register_id;
    env.pin_ldw_half = half[0];
    env.pin_ldw_cq = 5'(env.rnd());
    env.pin_ldw_data = data[127:0];
    env.load_write(register_id, half[0], data);
    drive();
  endtask

  // read back every register of the pool
  task automatic store_pool();
    int index;
    index = 0;
    env.generating = 1'b0;
    while (index < env.pool.size()) begin
      @(posedge core_clk);
      #(period / 4.0);
      if (env.try_store(env.pool[index])) begin
        drive();
        index++;
      end
    end
    wait_cycles(8);
  endtask

  task automatic run_traffic(int count);
    env.generating = 1'b1;
    wait_cycles(count);
    env.generating = 1'b0;
    while (!env.idle())
      @(posedge core_clk);
    wait_cycles(14);
  endtask

  // Reset in mid-traffic. The first cycle after the release carries a load
  // half, a store read and a fired add.
  task automatic reset_in_traffic();
    int assert_cycle;
    logic [7:0] first;
    env.generating = 1'b1;
    wait_cycles(200);
    @(posedge core_clk);
    #(period / 4.0);
    env.generating = 1'b0;
    core_rst_n = 1'b0;
    assert_cycle = cycle;
    judge_from = cycle + 3;
    env.clear_schedule();
    env.forget_all();
    wait_cycles(7);
    @(posedge core_clk);
    #(period / 4.0);
    core_rst_n = 1'b1;
    first = env.pool[3];
    load_now(first, 0);
    void'(env.try_store(env.pool[9]));
    env.array_job[0] = env.single_job(0, 0, env.pool[9], env.pool[10], env.pool[11]);
    void'(env.job_step(env.array_job[0]));
    env.array_job[0] = null;
    drive();
    @(posedge core_clk);
    #(period / 4.0);
    load_now(first, 1);
    wait_cycles(4);
    while (1) begin
      @(posedge core_clk);
      #(period / 4.0);
      if (env.try_store(first)) begin
        drive();
        break;
      end
    end
    wait_cycles(16);
    $display("reset held from cycle %0d to %0d", assert_cycle, assert_cycle + 8);
  endtask

  // A read and a write of one entry in the same cycle: the read returns the
  // written words from the write and the other words from the bank. Store
  // reads meet load halves and array results here.
  task automatic same_cycle_cases();
    logic [7:0] register_id;
    lane_uop uop;
    int fire_cycle;
    env.generating = 1'b0;
    for (int k = 0; k < 8; k++) begin
      register_id = env.pool[7 * k + 1];
      @(posedge core_clk);
      #(period / 4.0);
      void'(env.try_store(register_id));
      drive();
      @(posedge core_clk);
      #(period / 4.0);
      load_now(register_id, k % 2);
      wait_cycles(8);
    end
    for (int k = 0; k < 12; k++) begin
      @(posedge core_clk);
      #(period / 4.0);
      env.array_job[k % 2] = env.single_job(k % 2, k % 3 == 2 ? 1 : 0, env.pool[4 * k],
                                            env.pool[4 * k + 1], env.pool[4 * k + 3]);
      void'(env.job_step(env.array_job[k % 2]));
      env.array_job[k % 2] = null;
      drive();
      uop = env.last_fire[k % 2];
      fire_cycle = cycle;
      while (cycle < fire_cycle + valu_alu::micro_latency(uop.aop, uop.ew) - 3)
        @(posedge core_clk);
      #(period / 4.0);
      void'(env.try_store(uop.wr_reg));
      drive();
      wait_cycles(12);
    end
  endtask

  // Bytes near the limits of every element width, so that adds, subtracts
  // and MACs saturate both ways in every cell.
  function automatic logic [31:0] extreme_word();
    logic [7:0] byte_values [7];
    logic [31:0] word;
    byte_values = '{8'h00, 8'h01, 8'h40, 8'h7F, 8'h80, 8'hC0, 8'hFF};
    for (int k = 0; k < 4; k++)
      word[8*k +: 8] = byte_values[env.rnd_range(0, 6)];
    return word;
  endfunction

  // The first four registers of the pool hold the limits (0x8000, 0x7FFF,
  // 0x80 and 0x7F in every element) and the others random extremes.
  task automatic fill_extremes();
    logic [31:0] limits [4];
    int index;
    int half;
    slice_t data;
    limits = '{32'h8000_8000, 32'h7FFF_7FFF, 32'h8080_8080, 32'h7F7F_7F7F};
    index = 0;
    half = 0;
    env.generating = 1'b0;
    while (index < env.pool.size()) begin
      @(posedge core_clk);
      #(period / 4.0);
      if (env.writes[(cycle + 1) % valu_lane_env::HORIZON][env.bank_of(env.pool[index])] != null)
        continue;
      for (int k = 0; k < 4; k++)
        data[32*k +: 32] = index < 4 ? limits[index] : extreme_word();
      data[255:128] = data[127:0];
      load_data_now(env.pool[index], half, data);
      half++;
      if (half == 2) begin
        half = 0;
        index++;
      end
    end
    wait_cycles(4);
  endtask

  // one micro-operation with the given fields, placed once its array is free
  task automatic fixed_job(int array, logic [2:0] aop, logic [1:0] ew, logic sgn, logic sat,
                           logic high, logic [7:0] va, logic [7:0] vb, logic [7:0] vd);
    lane_job job;
    int kind;
    while (1) begin
      @(posedge core_clk);
      #(period / 4.0);
      if (env.array_job[array] == null && env.pair_job == null && !env.fired[array])
        break;
    end
    case (aop)
      AOP_MUL: kind = 1;
      AOP_MAC: kind = 2;
      default: kind = 0;
    endcase
    job = env.single_job(array, kind, va, vb, vd);
    job.uops[0].aop = aop;
    job.uops[0].ew = aop == AOP_MUL ? EW_8 : ew;
    job.uops[0].sgn = sgn;
    job.uops[0].sat = sat;
    job.uops[0].high = high;
    env.array_job[array] = job;
  endtask

  // Every width and signedness of saturating adds and subtracts on the limit
  // registers and on random extremes, and MAC chains driven into both limits,
  // on both arrays. Results are read back before their register is reused.
  task automatic saturation_cases();
    int pairs [6][2];
    int index;
    logic [7:0] va;
    logic [7:0] vb;
    logic [7:0] vd;
    pairs = '{'{0, 1}, '{1, 0}, '{0, 0}, '{1, 1}, '{2, 3}, '{3, 2}};
    fill_extremes();
    index = 4;
    for (int round = 0; round < 2; round++)
      for (int ew = 0; ew < 4; ew++)
        for (int sgn = 0; sgn < 2; sgn++)
          for (int op = 0; op < 2; op++)
            for (int array = 0; array < 2; array++)
              for (int p = 0; p < 6; p++) begin
                if (round == 0) begin
                  va = env.pool[pairs[p][0]];
                  vb = env.pool[pairs[p][1]];
                end else begin
                  va = env.pool[env.rnd_range(4, env.pool.size() - 1)];
                  vb = env.pool[env.rnd_range(0, env.pool.size() - 1)];
                end
                vd = env.pool[index];
                fixed_job(array, op == 0 ? AOP_ADD : AOP_SUB, 2'(ew), sgn[0], 1'b1, 1'b0, va, vb,
                          vd);
                index++;
                if (index == env.pool.size()) begin
                  while (!env.idle())
                    @(posedge core_clk);
                  wait_cycles(14);
                  store_pool();
                  index = 4;
                end
              end
    for (int sgn = 0; sgn < 2; sgn++)
      for (int high = 0; high < 2; high++)
        for (int array = 0; array < 2; array++)
          for (int p = 3; p < 6; p++) begin
            va = env.pool[pairs[p][0]];
            vb = env.pool[pairs[p][1]];
            vd = env.pool[index];
            index++;
            fixed_job(array, AOP_MUL, EW_8, sgn[0], 1'b0, high[0], va, vb, vd);
            vd = env.pool[index];
            index++;
            for (int n = 0; n < 6; n++)
              fixed_job(array, AOP_MAC, EW_16, sgn[0], 1'b0, high[0], va, vb, vd);
          end
    while (!env.idle())
      @(posedge core_clk);
    wait_cycles(14);
  endtask

  initial begin
    int limit;
    limit = 20000;
    wait (env != null);
    repeat (4)
      @(posedge core_clk);
    #(period / 4.0);
    core_rst_n = 1'b1;
    judge_from = cycle + 1;
    case (test_name)
      "random": begin
        env.mode = valu_lane_env::MODE_RANDOM;
        fill_pool();
        run_traffic(1200);
      end
      "chain": begin
        env.mode = valu_lane_env::MODE_CHAIN;
        env.job_pct = 100;
        env.load_pct = 3;
        env.store_pct = 6;
        fill_pool();
        run_traffic(900);
      end
      "pairs": begin
        env.mode = valu_lane_env::MODE_PAIRS;
        env.job_pct = 80;
        fill_pool();
        run_traffic(900);
      end
      "hazards": begin
        env.mode = valu_lane_env::MODE_RANDOM;
        fill_pool();
        same_cycle_cases();
        env.meet_pct = 70;
        run_traffic(500);
        env.mode = valu_lane_env::MODE_PAIRS;
        run_traffic(300);
        for (int k = 0; k < 4; k++)
          if (env.bypass_slot[k] == 0 || env.bypass_store[k] == 0)
            env.fail($sformatf("no operand or store read met a write of kind %0d", k));
      end
      "saturate": begin
        env.mode = valu_lane_env::MODE_RANDOM;
        saturation_cases();
      end
      "reset": begin
        env.mode = valu_lane_env::MODE_RANDOM;
        fill_pool();
        reset_in_traffic();
        fill_pool();
        run_traffic(400);
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    store_pool();
    $display("test %s: %0d fires, %0d write reports, %0d store lines and %0d partials checked, %0d unchecked",
             test_name, env.fires, env.wbk_checked, env.std_checked, env.rdp_checked,
             env.unchecked);
    $display("reads meeting a write of their entry (load, array, part, pair): operand slots %0d %0d %0d %0d, store reads %0d %0d %0d %0d",
             env.bypass_slot[0], env.bypass_slot[1], env.bypass_slot[2], env.bypass_slot[3],
             env.bypass_store[0], env.bypass_store[1], env.bypass_store[2], env.bypass_store[3]);
    $display("FIGURE cycles %0d", cycle);
    if (env.errors > 0) begin
      $display("BENCH FAIL %0d errors", env.errors);
      $error("%0d errors", env.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(30000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
