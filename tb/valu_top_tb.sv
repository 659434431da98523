`timescale 1ns/1ps

import valu_pkg::*;
import valu_model_pkg::*;

// Stimulus of the top testbench: operation words and load lines wait in
// queues for the port drivers. The generator keeps its own view of each
// thread's configuration and of which registers hold known data, so that
// random operations read loaded registers. Its random numbers come from a
// xorshift generator, which gives the same stream in every simulator.
class valu_top_stimulus;

  typedef struct packed {
    logic [63:0] word;
    logic [7:0] limit;
  } queued_op_t;

  queued_op_t op_queue[$];
  line_t l2_queue[$];
  cfg_t gen_cfg [THREADS];
  bit gen_init [THREADS][64];
  bit gen_abort = 1'b1;
  int last_written [THREADS] = '{0, 0, 0, 0};
  int last_read [THREADS] = '{0, 0, 0, 0};
  logic [7:0] tag_count = '0;
  line_t last_line = '0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function new(int seed);
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rnd());
    gen_reset(1'b1);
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

  function void gen_reset(bit core);
    gen_abort = 1'b1;
    if (core)
      for (int t = 0; t < THREADS; t++) begin
        gen_cfg[t] = '0;
        for (int r = 0; r < 64; r++)
          gen_init[t][r] = 1'b0;
      end
  endfunction

  function void push_word(logic [63:0] word, logic [7:0] limit);
    queued_op_t entry;
    entry.word = word;
    entry.limit = limit;
    op_queue.push_back(entry);
  endfunction

  function logic [7:0] next_tag();
    tag_count++;
    return tag_count;
  endfunction

  function void send_cfg(int thread, logic [1:0] ew, logic sgn, logic [1:0] group,
                                   logic sat, logic [1:0] redkind);
    cfg_t cfg;
    cfg.ew = ew;
    cfg.sgn = sgn;
    cfg.group = group;
    cfg.sat = sat;
    cfg.redkind = redkind;
    gen_cfg[thread] = cfg;
    push_word(make_cfg(thread[1:0], cfg), '0);
  endfunction

  function void send_restart(int thread);
    gen_abort = 1'b0;
    push_word(make_restart(thread[1:0]), '0);
  endfunction

  function void send_op(int thread, logic [4:0] opcode, int vd, int va, int vb,
                                  int limit = 0);
    int group;
    bit sources_init;
    logic [63:0] word;
    word = make_op(thread[1:0], opcode, vd[5:0], va[5:0], vb[5:0], next_tag());
    push_word(word, 8'(limit));
    if (word_illegal(word, gen_cfg[thread]))
      return;
    group = 1 << gen_cfg[thread].group;
    case (opcode)
      OPC_ADD, OPC_SUB, OPC_MULL, OPC_MULH, OPC_MACL, OPC_MACH, OPC_FADD, OPC_FSUB, OPC_FMUL: begin
        for (int i = 0; i < group; i++) begin
          sources_init = gen_init[thread][(va + i) % 64] && gen_init[thread][(vb + i) % 64];
          if (opcode == OPC_MACL || opcode == OPC_MACH)
            sources_init = sources_init && gen_init[thread][(vd + i) % 64];
          gen_init[thread][(vd + i) % 64] = sources_init;
        end
        last_written[thread] = vd % 64;
        last_read[thread] = va % 64;
      end
      OPC_LOAD:
        last_written[thread] = vd % 64;
      default:
        last_read[thread] = va % 64;
    endcase
  endfunction

  function logic [31:0] rand_word();
    logic [31:0] word;
    logic [31:0] bits;
    logic sign;
    logic [7:0] byte_values [6];
    byte_values = '{8'h00, 8'h01, 8'h7F, 8'h80, 8'hFF, 8'h64};
    case (rnd_range(0, 11))
      0, 1, 2: word = rnd();
      3: begin
        case (rnd_range(0, 13))
          0: word = 32'h0000_0000;
          1: word = 32'h8000_0000;
          2: word = 32'h7F80_0000;
          3: word = 32'hFF80_0000;
          4: word = 32'h7FC0_0000;
          5: word = 32'h7F80_0001;
          6: word = 32'hFFFF_FFFF;
          7: word = 32'h0000_0001;
          8: word = 32'h807F_FFFF;
          9: word = 32'h0080_0000;
          10: word = 32'h7F7F_FFFF;
          11: word = 32'h3F80_0000;
          12: word = 32'hBF80_0000;
          default: word = 32'h0080_0001;
        endcase
      end
      4, 5, 6: begin
        bits = rnd();
        sign = chance(50);
        word = {sign, 8'(rnd_range(122, 132)), bits[22:0]};
      end
      7: begin
        bits = rnd();
        sign = chance(50);
        word = {sign, 8'(rnd_range(0, 6)), bits[22:0]};
      end
      8: begin
        bits = rnd();
        sign = chance(50);
        word = {sign, 8'(rnd_range(248, 255)), bits[22:0]};
      end
      default: begin
        for (int k = 0; k < 4; k++)
          word[8*k +: 8] = byte_values[rnd_range(0, 5)];
      end
    endcase
    return word;
  endfunction

  function line_t rand_line();
    line_t line;
    if (chance(20)) begin
      line = last_line;
      for (int k = 0; k < 16; k++)
        if (chance(50))
          line[32*k +: 32] = line[32*k +: 32] ^ (32'd1 << rnd_range(0, 2));
        else if (chance(30))
          line[32*k + 31] = ~line[32*k + 31];
    end else begin
      for (int k = 0; k < 16; k++)
        line[32*k +: 32] = rand_word();
    end
    last_line = line;
    return line;
  endfunction

  // The L2 sends lines only for a LOAD sent after the last restart, and a
  // reset drops every line not yet transferred (reset_fall).
  function void load_lines_to(int thread, int vd, line_t line0, line_t line1);
    if (!gen_abort) begin
      l2_queue.push_back(line0);
      l2_queue.push_back(line1);
      gen_init[thread][vd] = 1'b1;
    end
    send_op(thread, OPC_LOAD, vd, 0, 0);
  endfunction

  function void load_random(int thread, int vd);
    line_t line0;
    line_t line1;
    line0 = rand_line();
    line1 = rand_line();
    load_lines_to(thread, vd, line0, line1);
  endfunction

  function void load_fill(int thread, int vd, logic [31:0] word);
    load_lines_to(thread, vd, {16{word}}, {16{word}});
  endfunction

  function void ensure_init(int thread, int vd);
    if (!gen_init[thread][vd % 64])
      load_random(thread, vd % 64);
  endfunction

  function void store(int thread, int va);
    send_op(thread, OPC_STORE, 0, va, 0);
  endfunction

  function bit ranges_ok(int vd, int va, int vb, int group);
    for (int i = 0; i < group; i++)
      for (int j = 0; j < group; j++)
        if (i != j && ((vd + i) % 64 == (va + j) % 64 || (vd + i) % 64 == (vb + j) % 64))
          return 1'b0;
    return 1'b1;
  endfunction

  function int pick_reg();
    if (chance(70))
      return rnd_range(0, 15);
    if (chance(50))
      return rnd_range(56, 63);
    return rnd_range(0, 63);
  endfunction

  function int pick_init_reg(int thread);
    int r;
    for (int attempt = 0; attempt < 20; attempt++) begin
      r = pick_reg();
      if (gen_init[thread][r])
        return r;
    end
    ensure_init(thread, r);
    return r;
  endfunction

  // one random call a statement, so every simulator draws in the same order
  function void random_cfg(int thread);
    cfg_t cfg;
    cfg.ew = 2'(rnd_range(0, 3));
    cfg.sgn = chance(50);
    cfg.group = 2'(chance(60) ? rnd_range(0, 1) : rnd_range(2, 3));
    cfg.sat = chance(50);
    cfg.redkind = 2'(rnd_range(0, 3));
    send_cfg(thread, cfg.ew, cfg.sgn, cfg.group, cfg.sat, cfg.redkind);
  endfunction

  function void random_registers(logic [4:0] opcode, int thread);
    int vd;
    int va;
    int vb;
    vd = pick_reg();
    va = pick_reg();
    vb = pick_reg();
    send_op(thread, opcode, vd, va, vb);
  endfunction

  // An arithmetic operation with legal ranges. A register given as 0 to 63
  // is kept, the others are drawn, and some operations work in place.
  function void random_arith(int thread, logic [4:0] opcode, int repeats, int keep_vd = -1,
                             int keep_va = -1, int keep_vb = -1);
    int group;
    int vd;
    int va;
    int vb;
    group = 1 << gen_cfg[thread].group;
    for (int attempt = 0; attempt < 50; attempt++) begin
      vd = keep_vd >= 0 ? keep_vd : pick_reg();
      va = keep_va >= 0 ? keep_va : pick_reg();
      vb = chance(15) ? va : pick_reg();
      if (keep_vb >= 0)
        vb = keep_vb;
      if (keep_va < 0 && keep_vd >= 0 && chance(10))
        va = vd;
      if (keep_vd < 0 && chance(10))
        vd = va;
      if (ranges_ok(vd, va, vb, group))
        break;
    end
    if (!ranges_ok(vd, va, vb, group)) begin
      vd = 0;
      va = 16;
      vb = 32;
    end
    for (int i = 0; i < group; i++) begin
      ensure_init(thread, va + i);
      ensure_init(thread, vb + i);
      if (opcode == OPC_MACL || opcode == OPC_MACH)
        ensure_init(thread, vd + i);
    end
    for (int k = 0; k < repeats; k++) begin
      if (opcode == OPC_MACL || opcode == OPC_MACH)
        opcode = chance(50) ? OPC_MACL : OPC_MACH;
      send_op(thread, opcode, vd, va, vb);
    end
  endfunction

  function logic [4:0] random_opcode();
    logic [4:0] codes [9];
    codes = '{OPC_ADD, OPC_SUB, OPC_MULL, OPC_MULH, OPC_MACL, OPC_MACH, OPC_FADD, OPC_FSUB,
              OPC_FMUL};
    return codes[rnd_range(0, 8)];
  endfunction

  // An operation that depends on the thread's last ones: a reader right
  // after a writer, a second writer, a writer of a register just read, and
  // LOADs in each of these places.
  function void dependent_op(int thread);
    int written;
    int read;
    logic [4:0] opcode;
    written = last_written[thread];
    read = last_read[thread];
    opcode = random_opcode();
    if (gen_cfg[thread].ew == EW_64 && (opcode == OPC_MULL || opcode == OPC_MULH))
      opcode = OPC_ADD;
    case (rnd_range(0, 8))
      0: random_arith(thread, opcode, 1, -1, written, -1);
      1: random_arith(thread, opcode, 1, -1, -1, written);
      2: random_arith(thread, opcode, 1, written, -1, -1);
      3: random_arith(thread, opcode, 1, read, -1, -1);
      4: load_random(thread, written);
      5: load_random(thread, read);
      6: begin
        load_random(thread, written);
        random_arith(thread, opcode, 1, -1, written, -1);
      end
      7: begin
        load_random(thread, written);
        if (chance(50))
          store(thread, written);
        else
          send_op(thread, OPC_RED, 0, written, 0);
      end
      default: begin
        if (gen_init[thread][written])
          store(thread, written);
        random_arith(thread, opcode, 1, written, -1, -1);
      end
    endcase
  endfunction

  // A grouped operation whose source range meets the destination range at
  // another index, which completes with status 2 and writes nothing.
  function void overlap_op(int thread);
    int group;
    int vd;
    int distance;
    logic [4:0] opcode;
    if (gen_cfg[thread].group == 0)
      send_cfg(thread, gen_cfg[thread].ew, gen_cfg[thread].sgn, 2'(rnd_range(1, 3)),
               gen_cfg[thread].sat, gen_cfg[thread].redkind);
    group = 1 << gen_cfg[thread].group;
    vd = pick_reg();
    distance = chance(50) ? rnd_range(1, group - 1) : 64 - rnd_range(1, group - 1);
    opcode = random_opcode();
    if (chance(50))
      send_op(thread, opcode, vd, (vd + distance) % 64, pick_reg());
    else
      send_op(thread, opcode, vd, chance(50) ? vd : pick_reg(), (vd + distance) % 64);
  endfunction

  function void random_op();
    int thread;
    int kind;
    logic [4:0] illegal_codes [20];
    logic [4:0] opcode;
    illegal_codes = '{5'h00, 5'h07, 5'h0B, 5'h0D, 5'h0E, 5'h0F, 5'h12, 5'h13, 5'h14, 5'h15,
                      5'h16, 5'h17, 5'h18, 5'h19, 5'h1A, 5'h1B, 5'h1C, 5'h1D, 5'h1E, 5'h1F};
    thread = rnd_range(0, 3);
    kind = rnd_range(0, 99);
    if (kind < 5) begin
      random_cfg(thread);
    end else if (kind < 7) begin
      random_registers(illegal_codes[rnd_range(0, 19)], thread);
    end else if (kind < 8) begin
      send_cfg(thread, EW_64, chance(50), gen_cfg[thread].group, 1'b0, RED_SUM);
      random_registers(chance(50) ? OPC_MULL : OPC_MULH, thread);
    end else if (kind < 10) begin
      overlap_op(thread);
    end else if (kind < 30) begin
      dependent_op(thread);
    end else if (kind < 37) begin
      load_random(thread, pick_reg());
    end else if (kind < 44) begin
      store(thread, pick_init_reg(thread));
    end else if (kind < 49) begin
      send_op(thread, OPC_RED, 0, pick_init_reg(thread), 0);
    end else if (kind < 64) begin
      random_arith(thread, chance(50) ? OPC_ADD : OPC_SUB, 1);
    end else if (kind < 73) begin
      random_arith(thread, chance(50) ? OPC_MULL : OPC_MULH, 1);
    end else if (kind < 86) begin
      random_arith(thread, OPC_MACL, chance(50) ? rnd_range(2, 6) : 1);
    end else begin
      case (rnd_range(0, 2))
        0: opcode = OPC_FADD;
        1: opcode = OPC_FSUB;
        default: opcode = OPC_FMUL;
      endcase
      if (gen_cfg[thread].group == 3 && chance(70))
        send_cfg(thread, gen_cfg[thread].ew, gen_cfg[thread].sgn, 2'(rnd_range(0, 2)),
                 gen_cfg[thread].sat, gen_cfg[thread].redkind);
      random_arith(thread, opcode, 1);
    end
  endfunction

  function void store_some(int count);
    int thread;
    for (int n = 0; n < count; n++) begin
      thread = rnd_range(0, 3);
      for (int attempt = 0; attempt < 64; attempt++) begin
        if (gen_init[thread][(n * 7 + attempt) % 64]) begin
          store(thread, (n * 7 + attempt) % 64);
          break;
        end
      end
    end
  endfunction

  function void reduction_cases();
    logic [63:0] signed_max;
    logic [63:0] signed_min;
    int thread;
    thread = 2;
    load_fill(thread, 0, 32'hFFFF_FFFF);
    load_fill(thread, 1, 32'h0000_0000);
    load_fill(thread, 2, 32'h6464_6464);
    for (int ew = 0; ew < 4; ew++) begin
      signed_max = valu_alu::width_mask((8 << ew) - 1);
      signed_min = 64'd1 << ((8 << ew) - 1);
      load_lines_to(thread, 3 + ew, {8{replicate(signed_max, ew)}}, {8{replicate(signed_max, ew)}});
      load_lines_to(thread, 7 + ew, {8{replicate(signed_min, ew)}}, {8{replicate(signed_min, ew)}});
    end
    load_random(thread, 11);
    for (int ew = 0; ew < 4; ew++)
      for (int sgn = 0; sgn < 2; sgn++)
        for (int kind = 0; kind < 4; kind++) begin
          send_cfg(thread, 2'(ew), sgn[0], 2'd0, 1'b0, 2'(kind));
          send_op(thread, OPC_RED, 0, 0, 0);
          send_op(thread, OPC_RED, 0, 1, 0);
          send_op(thread, OPC_RED, 0, 2, 0);
          send_op(thread, OPC_RED, 0, 3 + ew, 0);
          send_op(thread, OPC_RED, 0, 7 + ew, 0);
          send_op(thread, OPC_RED, 0, 11, 0);
        end
  endfunction

  function logic [63:0] replicate(logic [63:0] element, int ew);
    logic [63:0] word;
    int bits;
    bits = 8 << ew;
    word = '0;
    for (int e = 0; e < 64 / bits; e++)
      word = word | ((element & valu_alu::width_mask(bits)) << (e * bits));
    return word;
  endfunction

endclass

// Self-checking testbench of valu_top. The port drivers play out the
// stimulus queues, and the monitors hand every accepted word, load line,
// completion, reduction result and store line to the reference model.
module valu_top_tb;

  // ports
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic op_ready;
  logic cmp_valid;
  logic [1:0] cmp_thread;
  logic [7:0] cmp_tag;
  logic [3:0] cmp_status;
  logic red_valid;
  logic [63:0] red_data;
  logic [1:0] red_thread;
  logic [7:0] red_tag;
  logic red_ready = 1'b0;
  logic ld_valid = 1'b0;
  logic [511:0] ld_data = '0;
  logic ld_ready;
  logic st_valid;
  logic [511:0] st_data;
  logic st_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  valu_top dut (
    .core_clk(core_clk),
    .mem_clk(mem_clk),
    .core_rst_n(core_rst_n),
    .mem_rst_n(mem_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .cmp_valid(cmp_valid),
    .cmp_thread(cmp_thread),
    .cmp_tag(cmp_tag),
    .cmp_status(cmp_status),
    .red_valid(red_valid),
    .red_data(red_data),
    .red_thread(red_thread),
    .red_tag(red_tag),
    .red_ready(red_ready),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_ready(ld_ready),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_ready(st_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 0.7407;
  real mem_period = 1.0;
  real core_drive_delay = 0.0926;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    core_drive_delay = core_period / 8.0;
  end

  initial begin
    #0.05;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.113;
    forever begin
      #(mem_period / 2.0) mem_clk = 1'b1;
      #(mem_period / 2.0) mem_clk = 1'b0;
    end
  end

  int seed = 1;
  string test_name = "random";
  valu_top_model model;
  valu_top_stimulus stim;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    stim = new(seed);
  end

  // reset tracking
  int core_edge = 0;
  int core_reset_edges = 0;
  int mem_reset_edges = 0;
  int core_low_mem_edges = 0;
  int mem_edges_since_reset = 0;
  bit core_powered = 1'b0;
  bit mem_powered = 1'b0;
  bit hold_ops = 1'b1;
  bit hold_lines = 1'b1;
  int release_edge = 0;

  // knobs
  int op_gap_pct = 0;
  int red_ready_pct = 100;
  int st_ready_pct = 100;
  int ld_gap_pct = 0;
  bit red_stall = 1'b0;
  bit st_stall = 1'b0;

  // core domain: sample between edges, act on the edge, drive after it
  logic [7:0] op_limit = '0;
  logic smp_op_ready;
  logic smp_cmp_valid;
  logic [1:0] smp_cmp_thread;
  logic [7:0] smp_cmp_tag;
  logic [3:0] smp_cmp_status;
  logic smp_red_valid;
  logic [63:0] smp_red_data;
  logic [1:0] smp_red_thread;
  logic [7:0] smp_red_tag;
  bit op_taken;

  // last status of each tag, -1 until it completes
  int tag_status [256];

  initial begin
    forever begin
      @(negedge core_clk);
      smp_op_ready = op_ready;
      smp_cmp_valid = cmp_valid;
      smp_cmp_thread = cmp_thread;
      smp_cmp_tag = cmp_tag;
      smp_cmp_status = cmp_status;
      smp_red_valid = red_valid;
      smp_red_data = red_data;
      smp_red_thread = red_thread;
      smp_red_tag = red_tag;
      @(posedge core_clk);
      core_edge++;
      model.core_edge = core_edge;
      core_observe();
      #(core_drive_delay);
      core_drive();
    end
  end

  task automatic core_observe();
    op_taken = 1'b0;
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // after the reset has acted, outputs are never unknown
    if (core_reset_edges >= 2)
      core_powered = 1'b1;
    if (core_powered && $isunknown({smp_op_ready, smp_cmp_valid, smp_red_valid}))
      model.fail("op_ready, cmp_valid or red_valid unknown");

    // low while in reset
    if (core_reset_edges >= 2) begin
      if (smp_op_ready !== 1'b0 || smp_cmp_valid !== 1'b0 || smp_red_valid !== 1'b0)
        model.fail("op_ready, cmp_valid or red_valid high during core reset");
      return;
    end

    // transfers
    if (op_valid && smp_op_ready === 1'b1) begin
      model.accept_word(op_data, op_limit);
      op_taken = 1'b1;
    end
    if (smp_cmp_valid === 1'b1) begin
      model.complete(smp_cmp_thread, smp_cmp_tag, smp_cmp_status);
      tag_status[smp_cmp_tag] = int'(smp_cmp_status);
    end
    if (smp_red_valid === 1'b1 && red_ready)
      model.red_result_seen(smp_red_data, smp_red_thread, smp_red_tag);

    if (core_reset_edges == 1)
      model.core_reset_flush();
  endtask

  task automatic core_drive();
    if (hold_ops || core_reset_edges > 0)
      op_valid = 1'b0;
    else if (!op_valid || op_taken) begin
      op_valid = 1'b0;
      if (!stim.chance(op_gap_pct))
        present_op();
    end
    if (red_stall)
      red_ready = 1'b0;
    else
      red_ready = stim.chance(red_ready_pct);
  endtask

  task automatic present_op();
    valu_top_stimulus::queued_op_t next;
    if (!op_valid && stim.op_queue.size() > 0) begin
      next = stim.op_queue.pop_front();
      op_valid = 1'b1;
      op_data = next.word;
      op_limit = next.limit;
    end
  endtask

  // memory domain
  logic smp_ld_ready;
  logic smp_st_valid;
  logic [511:0] smp_st_data;
  bit line_taken;

  initial begin
    forever begin
      @(negedge mem_clk);
      smp_ld_ready = ld_ready;
      smp_st_valid = st_valid;
      smp_st_data = st_data;
      @(posedge mem_clk);
      mem_observe();
      #0.1;
      mem_drive();
    end
  end

  task automatic mem_observe();
    line_taken = 1'b0;
    mem_edges_since_reset++;
    if (!mem_rst_n)
      mem_reset_edges++;
    else
      mem_reset_edges = 0;
    if (!core_rst_n)
      core_low_mem_edges++;
    else
      core_low_mem_edges = 0;

    if (mem_reset_edges >= 2 && core_low_mem_edges >= 4)
      mem_powered = 1'b1;
    if (mem_powered && $isunknown({smp_ld_ready, smp_st_valid}))
      model.fail("ld_ready or st_valid unknown");

    // low while either domain is in reset, and ld_ready low in the abort state
    if (mem_reset_edges >= 2 || core_low_mem_edges >= 4)
      if (smp_ld_ready !== 1'b0 || smp_st_valid !== 1'b0)
        model.fail("ld_ready or st_valid high during a reset");
    if (model.abort_stream && mem_edges_since_reset >= 4 && mem_powered && smp_ld_ready !== 1'b0)
      model.fail("ld_ready high in the load and store abort state");

    // transfers
    if (ld_valid && smp_ld_ready === 1'b1) begin
      model.line_accepted(ld_data);
      line_taken = 1'b1;
    end
    if (smp_st_valid === 1'b1 && st_ready)
      model.store_line_seen(smp_st_data);
  endtask

  task automatic mem_drive();
    if (hold_lines)
      ld_valid = 1'b0;
    else if (!ld_valid || line_taken) begin
      ld_valid = 1'b0;
      if (!stim.chance(ld_gap_pct))
        present_line();
    end
    if (st_stall)
      st_ready = 1'b0;
    else
      st_ready = stim.chance(st_ready_pct);
  endtask

  task automatic present_line();
    if (!ld_valid && stim.l2_queue.size() > 0) begin
      ld_valid = 1'b1;
      ld_data = stim.l2_queue.pop_front();
    end
  endtask

  // Resets are asserted and released just after a core edge. The L2 drops
  // the line transfers outstanding at a reset, and a core reset also drops
  // the operation stream.
  task automatic reset_assert(bit core, bit mem);
    @(posedge core_clk);
    #(2.0 * core_drive_delay);
    reset_fall(core, mem);
  endtask

  // The model counts a restart taken at a later core edge for this reset,
  // and never one taken before it.
  task automatic reset_fall(bit core, bit mem);
    if (core) begin
      hold_ops = 1'b1;
      op_valid = 1'b0;
      stim.op_queue.delete();
    end
    hold_lines = 1'b1;
    ld_valid = 1'b0;
    stim.l2_queue.delete();
    if (core)
      core_rst_n = 1'b0;
    if (mem)
      mem_rst_n = 1'b0;
    mem_edges_since_reset = 0;
    model.reset_start(core, mem);
    stim.gen_reset(core);
  endtask

  // the first word and the first line wait at the ports in the very first
  // cycle after the release
  task automatic reset_release(bit core, bit mem);
    @(posedge core_clk);
    #(2.0 * core_drive_delay);
    if (core)
      core_rst_n = 1'b1;
    if (mem)
      mem_rst_n = 1'b1;
    hold_ops = 1'b0;
    hold_lines = 1'b0;
    present_op();
    present_line();
    model.last_cmp_edge = core_edge;
    release_edge = core_edge;
  endtask

  // Release edges count from the call, so that a run can power up again.
  task automatic power_up(int core_release, int mem_release);
    int start;
    start = core_edge;
    hold_ops = 1'b1;
    hold_lines = 1'b1;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    while (core_rst_n == 1'b0 || mem_rst_n == 1'b0) begin
      @(posedge core_clk);
      #(2.0 * core_drive_delay);
      if (core_edge >= start + core_release && !core_rst_n) begin
        core_rst_n = 1'b1;
        hold_ops = 1'b0;
        present_op();
      end
      if (core_edge >= start + mem_release && !mem_rst_n)
        mem_rst_n = 1'b1;
      if (hold_lines && (core_rst_n || mem_rst_n)) begin
        hold_lines = 1'b0;
        present_line();
      end
    end
    model.last_cmp_edge = core_edge;
    release_edge = core_edge;
  endtask

  // The restart packet goes out once both resets have been released for
  // ten cycles, when the synchronizers no longer hold either domain.
  task automatic restart(int thread);
    while (core_edge < release_edge + 10)
      @(posedge core_clk);
    stim.send_restart(thread);
  endtask

  // power-up and restart with thread 0 at one element width
  task automatic power_up_thread(logic [1:0] ew);
    power_up(12, 12);
    restart(0);
    stim.send_cfg(0, ew, 1'b0, 2'd0, 1'b0, RED_SUM);
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_queue_below(int depth);
    while (stim.op_queue.size() >= depth)
      @(posedge core_clk);
  endtask

  function automatic bit busy();
    return stim.op_queue.size() > 0 || op_valid || model.pending.size() > 0;
  endfunction

  task automatic wait_idle();
    while (busy())
      @(posedge core_clk);
    wait_cycles(4);
  endtask

  task automatic wait_idle_within(int limit, output bit idle);
    int start;
    start = core_edge;
    while (busy() && core_edge - start < limit)
      @(posedge core_clk);
    idle = !busy();
    wait_cycles(4);
  endtask

  // watchdog
  int cycle_limit = 40000;

  initial begin
    forever begin
      @(posedge core_clk);
      if (core_edge > cycle_limit) begin
        $display("BENCH FAIL watchdog: %0d core cycles in test %s, %0d operations pending",
                 core_edge, test_name, model.pending.size());
        $error("watchdog");
        $finish;
      end
      if (model.pending.size() > 0 && core_edge - model.last_cmp_edge > 3000 && core_rst_n) begin
        $display("BENCH FAIL watchdog: no completion for 3000 cycles, %0d pending, next tag %0d",
                 model.pending.size(), word_tag(model.pending[0].word));
        $error("watchdog");
        $finish;
      end
    end
  end

  // store lines and reduction results still on their way out
  task automatic wait_streams();
    int start;
    start = core_edge;
    while (!model.streams_empty() && core_edge - start < 400)
      @(posedge core_clk);
  endtask

  task automatic finish_run();
    red_stall = 1'b0;
    st_stall = 1'b0;
    red_ready_pct = 100;
    st_ready_pct = 100;
    wait_idle();
    wait_streams();
    wait_cycles(20);
    model.final_checks();
    $display("test %s: %0d completions (%0d aborted, %0d illegal), %0d store lines checked, %0d dropped at resets, %0d reductions checked, %0d unchecked results",
             test_name, model.completions, model.aborted_seen, model.illegal_seen,
             model.lines_checked, model.lines_dropped, model.reds_checked, model.unchecked);
    $display("FIGURE cycles %0d", core_edge);
    if (model.errors > 0) begin
      $display("BENCH FAIL %0d errors", model.errors);
      $error("%0d errors", model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask
  // model self-check against the examples of the arithmetic rules
  function automatic void model_self_check();
    slice_t a;
    slice_t b;
    slice_t r;
    a = {32{8'd100}};
    r = valu_alu::alu_addsub(a, a, 1'b0, EW_8, 1'b1, 1'b1);
    if (r[7:0] != 8'd127)
      model.fail("model: signed 8-bit 100 + 100 saturated");
    a = {32{8'd10}};
    b = {32{8'd20}};
    r = valu_alu::alu_addsub(a, b, 1'b1, EW_8, 1'b0, 1'b1);
    if (r[7:0] != 8'd0)
      model.fail("model: unsigned 8-bit 10 - 20 saturated");
    if (model_sum_of_hundreds() != 64'd12800)
      model.fail("model: unsigned 8-bit sum of 128 elements of 100");
    if (valu_alu::fp32_add(32'h3F80_0000, 32'h3F80_0000, 1'b0) != 32'h4000_0000)
      model.fail("model: 1 + 1");
    if (valu_alu::fp32_add(32'h8000_0000, 32'h8000_0000, 1'b0) != 32'h8000_0000)
      model.fail("model: -0 + -0");
    if (valu_alu::fp32_add(32'h8000_0000, 32'h0000_0000, 1'b1) != 32'h8000_0000)
      model.fail("model: -0 - +0");
    if (valu_alu::fp32_add(32'h3F80_0000, 32'h3F80_0000, 1'b1) != 32'h0000_0000)
      model.fail("model: 1 - 1");
    if (valu_alu::fp32_add(32'h7F80_0000, 32'h7F80_0000, 1'b1) != FP32_QNAN)
      model.fail("model: inf - inf");
    if (valu_alu::fp32_mul(32'h0000_0001, 32'h7F80_0000) != FP32_QNAN)
      model.fail("model: flushed input times inf");
    if (valu_alu::fp32_mul(32'h7F7F_FFFF, 32'h4000_0000) != 32'h7F80_0000)
      model.fail("model: overflow to inf");
    if (valu_alu::fp32_mul(32'h0080_0000, 32'h3F00_0000) != 32'h0000_0000)
      model.fail("model: tiny product flushed");
    if (valu_alu::fp32_mul(32'h0080_0000, 32'hBF7F_FFFF) != 32'h8000_0000)
      model.fail("model: tiny negative product flushed to -0");
    if (valu_alu::fp32_mul(32'h0080_0001, 32'h3F7F_FFFF) != 32'h0080_0000)
      model.fail("model: product rounded up to the smallest normal");
    if (valu_alu::fp32_add(32'h3F80_0000, 32'h3380_0000, 1'b0) != 32'h3F80_0000)
      model.fail("model: 1 + 2^-24 ties to even");
    if (valu_alu::fp32_add(32'h3F80_0001, 32'h3380_0000, 1'b0) != 32'h3F80_0002)
      model.fail("model: 1 + ulp + 2^-24 ties to even upward");
  endfunction

  function automatic logic [63:0] model_sum_of_hundreds();
    vreg_t value;
    cfg_t cfg;
    valu_arch scratch;
    scratch = new();
    value = {128{8'd100}};
    scratch.write_lines(0, 0, value[511:0], value[1023:512], 1'b1);
    cfg = '0;
    return scratch.reduce(0, 0, cfg);
  endfunction

  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++) begin
      wait_queue_below(6);
      stim.random_op();
    end
  endtask

  // runs

  task automatic test_workload();
    line_t narrow [2];
    int group_macs;
    real figure;
    power_up(12, 12);
    restart(0);
    stim.send_cfg(0, EW_8, 1'b1, 2'd1, 1'b0, RED_SUM);
    for (int r = 4; r <= 5; r++)
      stim.load_random(0, r);
    for (int r = 6; r <= 7; r++) begin
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 64; k++)
          narrow[h][8*k +: 8] = 8'(stim.rnd_range(-3, 3));
      stim.load_lines_to(0, r, narrow[0], narrow[1]);
    end
    for (int r = 16; r <= 17; r++)
      stim.load_random(0, r);
    wait_idle();
    model.measuring = 1'b1;
    for (int n = 0; n < 520; n++)
      stim.send_op(0, n % 2 == 0 ? OPC_MACL : OPC_MACH, 16, 4, 6);
    stim.store(0, 16);
    stim.store(0, 17);
    stim.send_op(0, OPC_RED, 0, 16, 0);
    wait_idle();
    group_macs = 2 * LANES * 16;
    figure = real'(model.window_macs * group_macs) / 400.0;
    $display("FIGURE int8_macs_per_cycle %0.2f", figure);
    $display("FIGURE arrays %0d", LANES * LANE_ARRAYS);
    if (model.window_macs * group_macs < 400 * LANES * LANE_ARRAYS * 16)
      model.fail($sformatf("sustained rate %0.2f int8 MACs per cycle, below %0d", figure,
                           LANES * LANE_ARRAYS * 16));
  endtask

  task automatic test_random();
    int core_release;
    int mem_release;
    op_gap_pct = stim.rnd_range(0, 30);
    red_ready_pct = stim.rnd_range(40, 100);
    st_ready_pct = stim.rnd_range(40, 100);
    ld_gap_pct = stim.rnd_range(0, 40);
    $display("random: op gaps %0d%%, red_ready %0d%%, st_ready %0d%%, load gaps %0d%%", op_gap_pct,
             red_ready_pct, st_ready_pct, ld_gap_pct);
    stim.send_op(0, OPC_LOAD, 1, 0, 0);
    stim.send_op(1, OPC_STORE, 0, 2, 0);
    core_release = stim.rnd_range(10, 20);
    mem_release = stim.rnd_range(10, 20);
    power_up(core_release, mem_release);
    wait_cycles(10);
    restart(stim.rnd_range(0, 3));
    for (int t = 0; t < THREADS; t++)
      stim.random_cfg(t);
    random_traffic(600);
    stim.store_some(24);
  endtask

  task automatic test_directed();
    line_t line0;
    line_t line1;
    power_up(12, 14);
    restart(0);
    wait_cycles(4);

    // MAC chain, then a STORE and an ADD of its vd at once
    stim.send_cfg(0, EW_8, 1'b1, 2'd0, 1'b0, RED_SUM);
    for (int r = 0; r < 16; r++)
      stim.load_random(0, r);
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.send_op(0, OPC_MACH, 8, 1, 2);
    stim.send_op(0, OPC_MACL, 8, 5, 6);
    stim.store(0, 8);
    stim.send_op(0, OPC_ADD, 12, 8, 3);
    stim.store(0, 12);
    wait_idle();

    // LOAD, then a reader at once
    stim.load_random(0, 13);
    stim.send_op(0, OPC_ADD, 14, 13, 13);
    stim.load_random(0, 15);
    stim.store(0, 15);
    stim.load_random(0, 9);
    stim.send_op(0, OPC_MACL, 9, 1, 2);
    stim.store(0, 14);
    stim.store(0, 9);
    wait_idle();

    // FP32, then a reader at once
    stim.send_op(0, OPC_FADD, 12, 1, 2);
    stim.send_op(0, OPC_FMUL, 11, 12, 12);
    stim.send_op(0, OPC_FSUB, 10, 3, 3);
    stim.store(0, 10);
    stim.send_op(0, OPC_FSUB, 7, 3, 4);
    stim.send_op(0, OPC_RED, 0, 7, 0);
    stim.store(0, 11);
    stim.store(0, 12);
    stim.store(0, 7);
    wait_idle();

    // MAC chains at G = 4 and G = 8
    stim.send_cfg(0, EW_8, 1'b0, 2'd2, 1'b0, RED_SUM);
    for (int i = 0; i < 4; i++) begin
      stim.ensure_init(0, 16 + i);
      stim.ensure_init(0, 24 + i);
      stim.ensure_init(0, 32 + i);
    end
    for (int k = 0; k < 3; k++)
      stim.send_op(0, k == 1 ? OPC_MACH : OPC_MACL, 16, 24, 32);
    for (int i = 0; i < 4; i++)
      stim.store(0, 16 + i);
    stim.send_cfg(0, EW_8, 1'b1, 2'd3, 1'b0, RED_SUM);
    for (int i = 0; i < 8; i++) begin
      stim.ensure_init(0, 40 + i);
      stim.ensure_init(0, 48 + i);
      stim.ensure_init(0, 56 + i);
    end
    for (int k = 0; k < 3; k++)
      stim.send_op(0, k == 1 ? OPC_MACL : OPC_MACH, 40, 48, 56);
    for (int i = 0; i < 8; i++)
      stim.store(0, 40 + i);
    wait_idle();

    // two threads interleaved on array 0
    stim.send_cfg(0, EW_8, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_cfg(1, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
    stim.ensure_init(1, 8);
    stim.ensure_init(1, 1);
    stim.ensure_init(1, 2);
    for (int k = 0; k < 6; k++) begin
      stim.send_op(0, OPC_MACL, 8, 1, 2);
      stim.send_op(1, OPC_MACH, 8, 1, 2);
    end
    stim.store(0, 8);
    stim.store(1, 8);
    wait_idle();

    // reductions of extreme elements
    stim.reduction_cases();
    wait_idle();

    // G = 8 at vd = 60 with another thread's v0..v3 live
    for (int t = 0; t < THREADS; t++) begin
      stim.send_cfg(t, 2'(t), t[0], 2'd3, 1'b1, RED_SUM);
      for (int i = 0; i < 8; i++) begin
        stim.ensure_init(t, 20 + i);
        stim.ensure_init(t, 40 + i);
        stim.ensure_init(t, (60 + i) % 64);
      end
      for (int i = 0; i < 4; i++)
        stim.load_random((t + 1) % 4, i);
      stim.send_op(t, t == 2 ? OPC_MACL : OPC_ADD, 60, 20, 40);
      for (int i = 0; i < 4; i++)
        stim.store((t + 1) % 4, i);
      for (int i = 0; i < 8; i++)
        stim.store(t, (60 + i) % 64);
      wait_idle();
    end

    // operands in one bank
    stim.send_cfg(0, EW_16, 1'b1, 2'd0, 1'b1, RED_SUM);
    for (int r = 0; r < 16; r++)
      stim.load_random(0, r);
    stim.send_op(0, OPC_ADD, 12, 4, 8);
    stim.send_op(0, OPC_MACL, 0, 4, 8);
    stim.send_op(0, OPC_FMUL, 1, 5, 9);
    stim.send_op(0, OPC_MULL, 2, 6, 10);
    stim.send_cfg(0, EW_32, 1'b0, 2'd0, 1'b0, RED_SUM);
    stim.send_op(0, OPC_MULH, 3, 7, 11);
    stim.send_cfg(0, EW_64, 1'b1, 2'd1, 1'b1, RED_SUM);
    for (int r = 20; r < 22; r++)
      stim.load_random(0, r);
    stim.send_op(0, OPC_SUB, 20, 4, 8);
    for (int r = 0; r < 4; r++)
      stim.store(0, r);
    stim.store(0, 12);
    stim.store(0, 20);
    stim.store(0, 21);
    wait_idle();

    // MAC, LOAD, MAC on one register: the loaded value is accumulated
    stim.send_cfg(0, EW_8, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.load_random(0, 8);
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.store(0, 8);
    wait_idle();

    // MAC on array 0 with array 1 writing the same register in between
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.send_op(0, OPC_FADD, 8, 3, 5);
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.store(0, 8);
    stim.send_cfg(0, EW_16, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_op(0, OPC_MACH, 8, 1, 2);
    stim.send_op(0, OPC_MULL, 8, 3, 5);
    stim.send_op(0, OPC_MACH, 8, 1, 2);
    stim.store(0, 8);
    stim.send_cfg(0, EW_32, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.send_op(0, OPC_MULH, 8, 3, 5);
    stim.send_op(0, OPC_MACL, 8, 1, 2);
    stim.store(0, 8);
    wait_idle();

    // unchained MAC reading r0 and r4, then a LOAD of r4 at once
    stim.send_cfg(0, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
    stim.load_random(0, 14);
    stim.load_random(0, 0);
    stim.load_random(0, 4);
    wait_idle();
    stim.send_op(0, OPC_MACL, 14, 0, 4);
    stim.load_random(0, 4);
    stim.store(0, 14);
    stim.store(0, 4);
    wait_idle();

    // long G = 2 MAC chain against steady LOADs of another thread
    stim.send_cfg(0, EW_8, 1'b1, 2'd1, 1'b0, RED_SUM);
    for (int r = 4; r < 8; r++)
      stim.ensure_init(0, r);
    stim.ensure_init(0, 16);
    stim.ensure_init(0, 17);
    for (int n = 0; n < 60; n++) begin
      stim.send_op(0, n % 2 == 0 ? OPC_MACL : OPC_MACH, 16, 4, 6);
      if (n % 3 == 0)
        stim.load_random(1, (n / 3) % 16);
    end
    stim.store(0, 16);
    stim.store(0, 17);
    for (int r = 0; r < 16; r++)
      stim.store(1, r);
    wait_idle();

    // independent ADDs reading r0 and r4 back to back
    stim.send_cfg(0, EW_32, 1'b0, 2'd0, 1'b1, RED_SUM);
    stim.send_op(0, OPC_ADD, 1, 0, 2);
    stim.send_op(0, OPC_ADD, 3, 4, 6);
    stim.send_op(0, OPC_ADD, 5, 0, 4);
    stim.send_op(0, OPC_SUB, 9, 4, 0);
    stim.store(0, 1);
    stim.store(0, 3);
    stim.store(0, 5);
    stim.store(0, 9);
    wait_idle();

    // configuration packets between operations of one thread
    for (int r = 0; r < 16; r++)
      stim.ensure_init(3, r);
    stim.send_cfg(3, EW_8, 1'b0, 2'd0, 1'b1, RED_SUM);
    stim.send_op(3, OPC_ADD, 1, 2, 3);
    stim.send_cfg(3, EW_16, 1'b1, 2'd0, 1'b1, RED_MAX);
    stim.send_op(3, OPC_ADD, 4, 2, 3);
    stim.send_cfg(2, EW_64, 1'b1, 2'd3, 1'b0, RED_MIN);
    stim.send_op(3, OPC_RED, 0, 4, 0);
    stim.send_cfg(3, EW_32, 1'b0, 2'd0, 1'b0, RED_MIN);
    stim.send_op(3, OPC_SUB, 5, 2, 3);
    stim.send_op(3, OPC_RED, 0, 5, 0);
    stim.send_cfg(3, EW_64, 1'b1, 2'd0, 1'b1, RED_SUM);
    stim.send_op(3, OPC_SUB, 6, 2, 3);
    stim.send_cfg(3, EW_16, 1'b0, 2'd1, 1'b0, RED_SUM);
    stim.send_op(3, OPC_MULH, 8, 10, 12);
    stim.send_cfg(3, EW_8, 1'b1, 2'd2, 1'b1, RED_SUM);
    stim.send_op(3, OPC_SUB, 0, 4, 8);
    for (int r = 0; r < 12; r++)
      stim.store(3, r);
    wait_idle();

    // illegal operations change nothing
    for (int code = 0; code < 32; code++)
      if (op_illegal(5'(code), stim.gen_cfg[3]))
        stim.send_op(3, 5'(code), 1, 2, 3);
    stim.send_cfg(3, EW_64, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_op(3, OPC_MULL, 1, 2, 3);
    stim.send_op(3, OPC_MULH, 4, 2, 3);
    stim.store(3, 1);
    stim.store(3, 4);
    wait_idle();

    // saturating adds and subtracts on the limits of every width, on both
    // arrays
    stim.load_fill(2, 1, 32'h8000_8000);
    stim.load_fill(2, 2, 32'h7FFF_7FFF);
    stim.load_fill(2, 5, 32'h8080_8080);
    stim.load_fill(2, 6, 32'h7F7F_7F7F);
    stim.load_fill(2, 9, 32'h8000_0000);
    stim.load_fill(2, 10, 32'h7FFF_FFFF);
    for (int ew = 0; ew < 4; ew++)
      for (int sgn = 0; sgn < 2; sgn++) begin
        stim.send_cfg(2, 2'(ew), sgn[0], 2'd1, 1'b1, RED_SUM);
        stim.send_op(2, OPC_ADD, 12, 1, 5);
        stim.send_op(2, OPC_SUB, 14, 1, 5);
        stim.send_op(2, OPC_SUB, 16, 5, 1);
        stim.send_op(2, OPC_ADD, 18, 5, 5);
        stim.send_op(2, OPC_ADD, 20, 9, 9);
        stim.send_op(2, OPC_SUB, 22, 9, 1);
        for (int r = 12; r < 24; r++)
          stim.store(2, r);
      end
    wait_idle();

    // Writes of different latencies to one bank in close succession, from
    // four threads, so that the bank reservations must delay some of them.
    stim.send_cfg(0, EW_64, 1'b0, 2'd0, 1'b0, RED_SUM);
    stim.send_cfg(1, EW_32, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_cfg(2, EW_8, 1'b0, 2'd0, 1'b1, RED_SUM);
    stim.send_cfg(3, EW_16, 1'b1, 2'd0, 1'b0, RED_SUM);
    for (int t = 0; t < THREADS; t++)
      for (int r = 1; r < 4; r++)
        stim.ensure_init(t, r);
    wait_idle();
    for (int n = 0; n < 8; n++) begin
      stim.send_op(3, OPC_FMUL, 4 * n, 1, 2);
      stim.send_op(0, OPC_ADD, 4 * n, 2, 3);
      stim.send_op(1, OPC_MULL, 4 * n, 3, 1);
      stim.load_random(2, 4 * n);
      stim.send_op(1, OPC_SUB, 4 * n + 32, 1, 2);
      stim.send_op(2, OPC_ADD, 4 * n + 32, 3, 3);
      stim.send_op(3, OPC_MULL, 4 * n + 32, 2, 3);
      stim.load_random(0, 4 * n + 32);
    end
    for (int t = 0; t < THREADS; t++)
      for (int n = 0; n < 16; n++)
        stim.store(t, 4 * n);
    wait_idle();

    // A short write to vd and vd + 1 behind a long one to vd + 1 alone must
    // wait for it, and so must a read of vd + 1.
    stim.send_cfg(1, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
    for (int r = 0; r < 12; r++)
      stim.ensure_init(1, r);
    wait_idle();
    for (int n = 0; n < 4; n++) begin
      stim.send_cfg(1, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
      stim.send_op(1, n % 2 == 0 ? OPC_FMUL : OPC_FADD, 2 * n + 1, 9, 10);
      stim.send_cfg(1, EW_8, 1'b1, 2'd1, 1'b0, RED_SUM);
      stim.send_op(1, n < 2 ? OPC_ADD : OPC_MACL, 2 * n, 8, 10);
      stim.store(1, 2 * n);
      stim.store(1, 2 * n + 1);
    end
    stim.send_cfg(1, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
    stim.send_op(1, OPC_FMUL, 11, 9, 10);
    stim.send_cfg(1, EW_8, 1'b1, 2'd1, 1'b0, RED_SUM);
    stim.send_op(1, OPC_ADD, 0, 10, 8);
    stim.send_op(1, OPC_SUB, 2, 8, 10);
    for (int r = 0; r < 12; r++)
      stim.store(1, r);
    wait_idle();

    // A LOAD to the bank of an FP32 result, issued 4 to 12 cycles after the
    // FP32 operation, must not start while its two writes would meet an
    // array write. Its lines are in the buffer beforehand.
    stim.send_cfg(0, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
    for (int r = 0; r < 16; r++)
      stim.ensure_init(0, r);
    for (int spacers = 0; spacers < 9; spacers++) begin
      wait_idle();
      line0 = stim.rand_line();
      line1 = stim.rand_line();
      stim.l2_queue.push_back(line0);
      stim.l2_queue.push_back(line1);
      wait_cycles(30);
      stim.send_op(0, OPC_FADD, 16, 1, 2);
      for (int n = 0; n < spacers; n++)
        stim.send_op(0, OPC_ADD, 5 + n + n / 3, 1, 2);
      stim.send_op(0, OPC_LOAD, 20, 0, 0);
      stim.gen_init[0][20] = 1'b1;
      stim.store(0, 16);
      stim.store(0, 20);
    end
    for (int r = 5; r < 16; r++)
      stim.store(0, r);
    wait_idle();

    // overlapping ranges at the edges of the rule; RED, LOAD and STORE
    // ignore G
    for (int r = 0; r < 64; r++)
      stim.ensure_init(3, r);
    stim.send_cfg(3, EW_32, 1'b0, 2'd1, 1'b0, RED_SUM);
    stim.send_op(3, OPC_ADD, 1, 0, 4);
    stim.send_op(3, OPC_ADD, 0, 0, 4);
    stim.send_op(3, OPC_SUB, 4, 8, 5);
    stim.send_op(3, OPC_MACL, 11, 10, 20);
    stim.send_cfg(3, EW_32, 1'b0, 2'd3, 1'b0, RED_SUM);
    stim.send_op(3, OPC_ADD, 60, 3, 3);
    stim.send_op(3, OPC_ADD, 3, 60, 60);
    stim.send_op(3, OPC_FADD, 0, 56, 8);
    stim.send_op(3, OPC_SUB, 8, 0, 16);
    stim.send_op(3, OPC_MULL, 24, 24, 31);
    stim.send_op(3, OPC_MULL, 32, 32, 40);
    stim.send_op(3, OPC_RED, 5, 6, 0);
    line0 = stim.rand_line();
    line1 = stim.rand_line();
    stim.l2_queue.push_back(line0);
    stim.l2_queue.push_back(line1);
    stim.send_op(3, OPC_LOAD, 7, 8, 8);
    stim.gen_init[3][7] = 1'b1;
    stim.send_op(3, OPC_STORE, 8, 9, 9);
    for (int r = 0; r < 64; r++)
      stim.store(3, r);
  endtask

  task automatic isolated(int thread, logic [4:0] opcode, int vd, int va, int vb, int limit);
    wait_idle();
    stim.send_op(thread, opcode, vd, va, vb, limit);
    wait_idle();
  endtask

  task automatic test_latency();
    int int8_limit;
    int fp32_limit;
    int source;
    int8_limit = 13;
    fp32_limit = 17 + 3;
    power_up(14, 12);
    restart(0);
    for (int t = 0; t < 2; t++) begin
      stim.send_cfg(t, EW_8, 1'b1, 2'd0, 1'b0, RED_SUM);
      for (int r = 0; r < 20; r++)
        stim.load_random(t, r);
      isolated(t, OPC_MACL, 10, 4, 1, int8_limit);
      isolated(t, OPC_MACH, 10, 4, 1, int8_limit);
      isolated(t, OPC_MULL, 11, 4, 6, int8_limit);
      isolated(t, OPC_MULH, 11, 5, 2, int8_limit);
      stim.send_cfg(t, EW_8, 1'b0, 2'd1, 1'b0, RED_SUM);
      isolated(t, OPC_MULL, 8, 4, 6, int8_limit);
      isolated(t, OPC_MACL, 16, 4, 6, 0);
      isolated(t, OPC_MACH, 16, 4, 6, int8_limit);
      isolated(t, OPC_MACL, 16, 12, 14, int8_limit);
      stim.send_cfg(t, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
      isolated(t, OPC_FADD, 12, 5, 2, fp32_limit);
      isolated(t, OPC_FSUB, 13, 1, 6, fp32_limit);
      isolated(t, OPC_FMUL, 14, 3, 0, fp32_limit);
      for (int r = 8; r < 18; r++)
        stim.store(t, r);
    end
    wait_idle();

    // An independent MAC right behind an FP32 operation waits only for a
    // free write slot, so it completes at most two cycles after it. The FP32
    // destination walks through the block of eight above the MAC's vd, for
    // every block.
    stim.send_cfg(0, EW_8, 1'b1, 2'd0, 1'b0, RED_SUM);
    for (int r = 0; r < 64; r++)
      stim.ensure_init(0, r);
    for (int block = 0; block < 8; block++) begin
      source = 8 * ((block + 4) % 8);
      for (int r = 0; r < 8; r++) begin
        wait_idle();
        stim.send_op(0, OPC_FMUL, 8 * ((block + 1) % 8) + r, source + 1, source + 2);
        stim.send_op(0, OPC_MACL, 8 * block, source + 3, source + 5, 8'h82);
      end
    end
    for (int r = 0; r < 64; r++)
      stim.store(0, r);
    wait_idle();
    $display("latency: %0d operations checked, longest int8 %0d cycles (limit %0d), longest FP32 %0d cycles (limit %0d)",
             model.latency_checked, model.latency_max_int8, int8_limit, model.latency_max_fp32, fp32_limit);
  endtask

  task automatic test_core_reset();
    st_ready_pct = 60;
    ld_gap_pct = 20;
    power_up(16, 10);
    restart(0);
    for (int t = 0; t < THREADS; t++)
      stim.send_cfg(t, 2'(t), 1'b1, 2'd0, 1'b0, RED_SUM);
    random_traffic(150);
    while (!model.memory_op_pending()) begin
      wait_queue_below(6);
      stim.random_op();
    end
    $display("core reset at core edge %0d with %0d operations pending", core_edge, model.pending.size());
    reset_assert(1'b1, 1'b0);
    stim.send_cfg(1, EW_16, 1'b1, 2'd0, 1'b1, RED_MAX);
    stim.send_op(1, OPC_STORE, 0, 4, 0);
    wait_cycles(20);
    reset_release(1'b1, 1'b0);
    restart(0);
    for (int r = 0; r < 4; r++)
      stim.load_random(1, r);
    stim.send_op(1, OPC_ADD, 4, 0, 1);
    stim.send_op(1, OPC_SUB, 5, 2, 3);
    stim.send_op(1, OPC_RED, 0, 4, 0);
    stim.store(1, 4);
    stim.store(1, 5);
    random_traffic(150);
    stim.store_some(12);
  endtask

  task automatic test_mem_reset();
    line_t line0;
    line_t line1;
    int start;
    int before_restart;
    int completions;
    st_ready_pct = 60;
    ld_gap_pct = 20;
    power_up(10, 16);
    restart(0);
    for (int t = 0; t < THREADS; t++)
      stim.send_cfg(t, 2'(t), 1'b0, 2'd0, 1'b1, RED_SUM);
    random_traffic(150);
    while (!model.memory_op_pending()) begin
      wait_queue_below(6);
      stim.random_op();
    end
    $display("memory reset at core edge %0d with %0d operations pending", core_edge, model.pending.size());
    reset_assert(1'b0, 1'b1);
    start = core_edge;
    for (int n = 0; n < 10; n++) begin
      wait_queue_below(4);
      stim.random_op();
    end
    while (stim.op_queue.size() > 0 || op_valid || core_edge < start + 20)
      @(posedge core_clk);
    hold_ops = 1'b1;
    line0 = stim.rand_line();
    line1 = stim.rand_line();
    stim.l2_queue.push_back(line0);
    stim.l2_queue.push_back(line1);
    stim.send_op(2, OPC_LOAD, 5, 0, 0);
    stim.send_op(2, OPC_STORE, 0, 5, 0);
    reset_release(1'b0, 1'b1);
    wait_cycles(6);
    restart(3);
    stim.send_op(2, OPC_LOAD, 6, 0, 0);
    stim.gen_init[2][6] = 1'b1;
    stim.store(2, 6);
    random_traffic(150);
    stim.store_some(12);
    wait_idle();

    // A second memory reset, with the restart sent while it is still
    // asserted. The restart must wait at issue, so the STORE and the LOAD
    // behind it complete with status 0 and their lines are not lost.
    random_traffic(40);
    reset_assert(1'b0, 1'b1);
    wait_cycles(12);
    before_restart = model.pending.size() + stim.op_queue.size() + int'(op_valid);
    completions = model.completions;
    stim.send_restart(1);
    stim.store(1, stim.pick_init_reg(1));
    stim.load_random(1, 9);
    stim.send_op(1, OPC_RED, 0, 9, 0);
    stim.store(1, 9);
    wait_cycles(30);
    if (model.completions - completions > before_restart)
      model.fail("an operation behind the restart completed during the memory reset");
    reset_release(1'b0, 1'b1);
    random_traffic(60);
    stim.store_some(8);
  endtask

  task automatic test_powerup();
    line_t line0;
    line_t line1;
    stim.send_op(0, OPC_LOAD, 1, 0, 0);
    stim.send_op(1, OPC_STORE, 0, 1, 0);
    stim.send_op(2, 5'h1F, 1, 2, 3);
    stim.send_cfg(0, EW_16, 1'b1, 2'd1, 1'b1, RED_MIN);
    stim.send_op(0, OPC_ADD, 2, 4, 6);
    stim.send_op(3, OPC_LOAD, 7, 0, 0);
    line0 = stim.rand_line();
    line1 = stim.rand_line();
    stim.l2_queue.push_back(line0);
    stim.l2_queue.push_back(line1);
    power_up(12, 40);
    wait_idle();
    wait_cycles(8);
    restart(2);
    stim.send_op(0, OPC_LOAD, 8, 0, 0);
    stim.gen_init[0][8] = 1'b1;
    stim.store(0, 8);
    for (int r = 0; r < 8; r++)
      stim.load_random(0, r);
    stim.send_op(0, OPC_ADD, 10, 0, 2);
    stim.send_op(0, OPC_RED, 0, 4, 0);
    for (int r = 0; r < 12; r++)
      stim.store(0, r);
    random_traffic(80);
  endtask

  // Both buffers filled: 70 lines offered with no LOAD waiting, of which at
  // most 64 may be taken, then STOREs against a stalled L2, of which at most
  // 32 may complete.
  task automatic test_buffers();
    line_t line;
    int stores;
    power_up_thread(EW_32);
    wait_idle();
    for (int n = 0; n < 70; n++) begin
      line = stim.rand_line();
      stim.l2_queue.push_back(line);
    end
    wait_cycles(300);
    if (model.lines_accepted > 64)
      model.fail($sformatf("%0d load lines accepted into a buffer of 64", model.lines_accepted));
    $display("buffers: %0d of 70 load lines accepted with no LOAD waiting", model.lines_accepted);
    for (int r = 0; r < 35; r++) begin
      stim.send_op(0, OPC_LOAD, r, 0, 0);
      stim.gen_init[0][r] = 1'b1;
    end
    for (int r = 0; r < 35; r++)
      stim.store(0, r);
    wait_idle();
    st_stall = 1'b1;
    stores = model.store_completions;
    for (int n = 0; n < 40; n++)
      stim.store(0, (3 * n) % 35);
    wait_cycles(400);
    if (model.store_completions - stores > 32)
      model.fail($sformatf("%0d STOREs completed against a stalled L2, the buffer holds 64 lines",
                           model.store_completions - stores));
    if (model.pending.size() == 0)
      model.fail("the operation stream did not stall behind a full store buffer");
    $display("buffers: %0d STOREs completed with st_ready low, %0d operations pending",
             model.store_completions - stores, model.pending.size());
    st_stall = 1'b0;
    for (int r = 0; r < 8; r++)
      stim.load_random(1, r);
    for (int r = 0; r < 8; r++)
      stim.store(1, r);
  endtask

  task automatic test_red_stall();
    int red_done_before;
    power_up(12, 12);
    restart(0);
    stim.send_cfg(0, EW_16, 1'b1, 2'd0, 1'b0, RED_SUM);
    stim.send_cfg(1, EW_32, 1'b0, 2'd0, 1'b0, RED_MAX);
    for (int r = 0; r < 8; r++) begin
      stim.load_random(0, r);
      stim.load_random(1, r);
    end
    wait_idle();
    red_stall = 1'b1;
    model.red_completions = 0;
    for (int n = 0; n < 10; n++) begin
      stim.send_op(n % 2, OPC_RED, 0, n % 8, 0);
      stim.send_op(n % 2, OPC_ADD, 8 + n % 4, n % 8, (n + 3) % 8);
      if (n % 3 == 0)
        stim.store(n % 2, 8 + n % 4);
    end
    wait_cycles(300);
    if (model.red_completions > 4)
      model.fail($sformatf("%0d RED operations completed with red_ready low, the queue holds 4",
                     model.red_completions));
    if (model.pending.size() == 0)
      model.fail("the operation stream did not stall behind a full reduction queue");
    if (model.red_seen.size() > 0)
      model.fail("a reduction result left while red_ready was low");
    $display("red_stall: %0d RED completions and %0d operations pending after 300 stalled cycles",
             model.red_completions, model.pending.size());
    red_stall = 1'b0;
    wait_idle();
    for (int r = 8; r < 12; r++) begin
      stim.store(0, r);
      stim.store(1, r);
    end
  endtask

  // Write bookings must not outlive a core reset. An FP32 operation books
  // the write port of its bank in four cycles in a row, and the core reset
  // falls at every offset of that window in turn. An 8-bit ADD to the same
  // bank waits at the port at the release, alone or behind a configuration
  // packet, and must complete as fast as on an idle unit.
  task automatic test_reservations();
    int idle_latency;
    int longest;
    power_up(12, 12);
    restart(0);
    for (int r = 0; r < 8; r++)
      stim.load_random(0, r);
    isolated(0, OPC_ADD, 4, 1, 3, 0);
    idle_latency = model.last_latency;
    longest = 0;
    for (int packets = 0; packets < 2; packets++)
      for (int offset = 0; offset < 10; offset++) begin
        wait_idle();
        stim.send_op(0, OPC_FMUL, 8, 1, 2);
        while (model.pending.size() == 0)
          @(posedge core_clk);
        wait_cycles(offset);
        reset_assert(1'b1, 1'b0);
        for (int n = 0; n < packets; n++)
          stim.send_cfg(1, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
        stim.send_op(0, OPC_ADD, 4, 1, 3, idle_latency);
        wait_cycles(10);
        reset_release(1'b1, 1'b0);
        wait_idle();
        if (model.last_latency > longest)
          longest = model.last_latency;
      end
    $display("reservations: 20 core resets among FP32 bookings, ADD after the release in at most %0d cycles, %0d on an idle unit",
             longest, idle_latency);
  endtask

  // A restart answers only the memory resets before it. Restart P0 waits in
  // dispatch behind a fifth RED that the full reduction queue holds at issue,
  // and a second memory reset R1 comes before it issues. P0 must then pass
  // without effect, so the LOAD and the STORE of v8 behind it abort, and the
  // LOAD after the next restart P1 takes the lines that the L2 sends after
  // P1. In the second round these carry the data that the aborted LOAD had
  // asked for, so only the statuses and v8 tell the two outcomes apart.
  task automatic test_restart_order();
    int dropped_before;
    line_t lines_a [2];
    line_t lines_b [2];
    int waited;
    bit idle;
    int timeouts;
    timeouts = 0;
    power_up(12, 12);
    dropped_before = model.lines_dropped;
    for (int round = 0; round < 2; round++) begin
      restart(0);
      stim.send_cfg(0, EW_16, 1'b0, 2'd0, 1'b0, RED_SUM);
      for (int r = 0; r < 10; r++)
        stim.load_random(0, r);
      wait_idle();

      // R0, then five REDs against red_ready low, P0, LOAD A and STORE A
      reset_assert(1'b0, 1'b1);
      repeat (9) @(posedge mem_clk);
      reset_release(1'b0, 1'b1);
      repeat (4) @(posedge mem_clk);
      red_stall = 1'b1;
      for (int n = 0; n < 5; n++)
        stim.send_op(0, OPC_RED, 0, n, 0);
      stim.send_restart(0);
      lines_a[0] = stim.rand_line();
      lines_a[1] = stim.rand_line();
      stim.load_lines_to(0, 8, lines_a[0], lines_a[1]);
      stim.store(0, 8);
      waited = 0;
      while (!(op_valid && word_opcode(op_data) == OPC_LOAD && smp_op_ready === 1'b0)
             && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited == 100)
        model.fail("op_ready did not fall with the LOAD behind the restart at the port");
      wait_cycles(round == 0 ? 30 : 60);

      // R1 drops the lines of LOAD A at the L2
      reset_assert(1'b0, 1'b1);
      repeat (9) @(posedge mem_clk);
      reset_release(1'b0, 1'b1);

      // P1, LOAD B and STORE B, then red_ready high
      stim.send_restart(0);
      if (round == 0) begin
        lines_b[0] = stim.rand_line();
        lines_b[1] = stim.rand_line();
      end else begin
        lines_b = lines_a;
      end
      stim.load_lines_to(0, 9, lines_b[0], lines_b[1]);
      stim.store(0, 9);
      wait_cycles(20);
      red_stall = 1'b0;

      // A unit that ends the abort state at P0 hands B's lines to LOAD A and
      // leaves LOAD B waiting at issue, so a bounded wait ends the round with
      // a reset of both domains.
      wait_idle_within(400, idle);
      if (!idle) begin
        timeouts++;
        model.fail($sformatf("%0d operations still pending 400 cycles after red_ready rose",
                             model.pending.size()));
        reset_assert(1'b1, 1'b1);
        wait_cycles(12);
        reset_release(1'b1, 1'b1);
        continue;
      end
      stim.store(0, 8);
      wait_idle();
      wait_streams();
    end
    if (model.lines_dropped > dropped_before)
      model.fail($sformatf("%0d store lines dropped", model.lines_dropped - dropped_before));
    $display("restart_order: 2 rounds, %0d ended by a reset of both domains", timeouts);
  endtask

  // A restart taken at the first core edge after mem_rst_n falls must wait
  // at issue for the release and then end the abort state. The reset falls
  // 20, 95 and 170 ps after the edge before, which is 571 to 721 ps before
  // the taking edge. A LOAD and a STORE of one register follow the restart,
  // and the L2 sends the LOAD's lines after the release.
  task automatic test_restart_edge();
    int dropped_before;
    real offsets [3];
    int completions;
    int vd;
    offsets = '{0.020, 0.095, 0.170};
    power_up_thread(EW_8);
    dropped_before = model.lines_dropped;
    for (int round = 0; round < 3; round++) begin
      vd = 20 + round;
      wait_idle();
      wait_streams();
      @(posedge core_clk);
      stim.send_restart(0);
      #(offsets[round]);
      reset_fall(1'b0, 1'b1);
      completions = model.completions;

      // the restart already sent answers this reset
      stim.gen_abort = 1'b0;
      stim.load_random(0, vd);
      stim.store(0, vd);
      repeat (9) @(posedge mem_clk);
      if (model.completions != completions)
        model.fail("the LOAD or STORE behind the restart completed during the memory reset");
      reset_release(1'b0, 1'b1);
    end
    wait_idle();

    // the abort state must be over for good
    stim.load_random(0, 30);
    stim.store(0, 30);
    stim.store(0, 20);
    wait_idle();
    wait_streams();
    if (model.lines_dropped > dropped_before)
      model.fail($sformatf("%0d store lines dropped", model.lines_dropped - dropped_before));
  endtask

  function automatic int sent_tag();
    int tag;
    tag = int'(stim.tag_count);
    tag_status[tag] = -1;
    return tag;
  endfunction

  function automatic void check_status(int tag, logic [3:0] expected, string operation);
    if (tag_status[tag] != int'(expected))
      model.fail($sformatf("%s tag %0d: status %0d, expected %0d (-1 is none)", operation, tag,
                           tag_status[tag], expected));
  endfunction

  // A memory reset that falls 300, 450 or 600 ps after the core edge that
  // took a restart comes after it, so the abort state it sets must stand.
  // The model accepts status 0 or 1 for the LOAD and STORE right behind such
  // a restart, so the run checks their statuses itself. The LOAD gets no
  // lines from the L2, and its register holds known data from before.
  task automatic test_restart_late();
    int dropped_before;
    real offsets [3];
    int vd;
    logic [63:0] load_word;
    int aborted [2];
    int done [3];
    bit idle;
    offsets = '{0.300, 0.450, 0.600};
    power_up_thread(EW_8);
    dropped_before = model.lines_dropped;
    for (int round = 0; round < 3; round++) begin
      vd = 20 + round;
      stim.load_random(0, vd);
      stim.load_random(0, 30);
      stim.send_op(0, OPC_ADD, 31, vd, 30);
      stim.store(0, 31);
      wait_idle();
      wait_streams();

      // restart at the port from c0, taken at c1
      @(posedge core_clk);
      stim.send_restart(0);
      stim.send_op(0, OPC_LOAD, vd, 0, 0);
      load_word = stim.op_queue[$].word;
      aborted[0] = sent_tag();
      stim.store(0, vd);
      aborted[1] = sent_tag();
      @(posedge core_clk);
      #(offsets[round]);
      if (!(op_valid && op_data == load_word))
        model.fail("restart not taken at the edge after it was presented");
      reset_fall(1'b0, 1'b1);
      repeat (9) @(posedge mem_clk);
      reset_release(1'b0, 1'b1);

      // A unit that lets the restart end this abort state holds the LOAD at
      // issue for lines that never come, so the wait is bounded and the run
      // ends with a reset of both domains.
      wait_idle_within(200, idle);
      $display("restart_late: reset %0d ps after the restart, LOAD status %0d, STORE status %0d",
               int'(offsets[round] * 1000.0), tag_status[aborted[0]], tag_status[aborted[1]]);
      if (!idle) begin
        model.fail($sformatf("%0d operations still pending 200 cycles after the release",
                             model.pending.size()));
        reset_assert(1'b1, 1'b1);
        wait_cycles(12);
        reset_release(1'b1, 1'b1);
        restart(0);
        stim.send_cfg(0, EW_8, 1'b0, 2'd0, 1'b0, RED_SUM);
        continue;
      end

      // the memory monitor checks ld_ready low until the next restart
      wait_cycles(20);
      check_status(aborted[0], STATUS_ABORT, "LOAD behind a restart that the reset followed");
      check_status(aborted[1], STATUS_ABORT, "STORE behind a restart that the reset followed");
      if (model.store_seen.size() > 0)
        model.fail($sformatf("%0d store lines left for an aborted STORE", model.store_seen.size()));

      // old contents of vd, then new lines through it
      restart(0);
      stim.store(0, vd);
      done[0] = sent_tag();
      stim.load_random(0, vd);
      done[1] = sent_tag();
      stim.store(0, vd);
      done[2] = sent_tag();
      wait_idle();
      wait_streams();
      check_status(done[0], STATUS_DONE, "STORE after the second restart");
      check_status(done[1], STATUS_DONE, "LOAD after the second restart");
      check_status(done[2], STATUS_DONE, "STORE after the second restart");
    end
    if (model.lines_dropped > dropped_before)
      model.fail($sformatf("%0d store lines dropped", model.lines_dropped - dropped_before));
  endtask

  // Line buffer writes at the first edge of a reset. A memory reset falls
  // 200 or 800 ps after the mem_clk edge that took a load line, so the line
  // is still in the input register at the first edge in reset. Then a core
  // reset falls at each cycle of an isolated STORE in turn, so that in two
  // of the rounds a store line reaches the store buffer at the first edge in
  // reset. No port shows such a write in simulation, and only the assertions
  // of valu_buffer_writes.sv see it.
  task automatic test_reset_writes();
    real offsets [2];
    line_t line;
    int store_latency;
    offsets = '{0.2, 0.8};
    power_up_thread(EW_32);

    // load buffer
    for (int round = 0; round < 2; round++) begin
      wait_idle();
      for (int n = 0; n < 4; n++) begin
        line = stim.rand_line();
        stim.l2_queue.push_back(line);
      end
      do begin
        @(posedge mem_clk);
        #0.05;
      end while (!line_taken);
      #(offsets[round] - 0.05);
      reset_fall(1'b0, 1'b1);
      repeat (9) @(posedge mem_clk);
      reset_release(1'b0, 1'b1);
      restart(0);
      stim.load_random(0, round);
      stim.store(0, round);
    end

    // store buffer
    stim.load_random(0, 4);
    isolated(0, OPC_STORE, 0, 4, 0, 0);
    store_latency = model.last_latency;
    for (int offset = 0; offset <= store_latency; offset++) begin
      wait_idle();
      stim.store(0, 4);
      while (model.pending.size() == 0)
        @(posedge core_clk);
      wait_cycles(offset);
      reset_assert(1'b1, 1'b0);
      wait_cycles(12);
      reset_release(1'b1, 1'b0);
      restart(0);
      stim.load_random(0, 4);
    end
    stim.store(0, 4);
    $display("reset_writes: 2 memory resets behind a load line, %0d core resets over a STORE of %0d cycles",
             store_latency + 1, store_latency);
  endtask

  initial begin
    #0.01;
    model_self_check();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "mem_reset": begin
        test_mem_reset();
        wait_idle();
        wait_streams();
        test_restart_order();
        wait_idle();
        wait_streams();
        test_restart_edge();
        wait_idle();
        wait_streams();
        test_restart_late();
      end
      "powerup": test_powerup();
      "red_stall": test_red_stall();
      "buffers": test_buffers();
      "reservations": test_reservations();
      "restart_order": test_restart_order();
      "restart_edge": test_restart_edge();
      "restart_late": test_restart_late();
      "reset_writes": test_reset_writes();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
