// Reference model for the top and lane testbenches
`timescale 1ns/1ps
package valu_model_pkg;

  import valu_pkg::*;

  typedef logic [255:0] slice_t;
  typedef logic [1023:0] vreg_t;
  typedef logic [511:0] line_t;

  typedef struct packed {
    logic [1:0] ew;
    logic       sgn;
    logic [1:0] group;
    logic       sat;
    logic [1:0] redkind;
  } cfg_t;

  // Arithmetic of the unit on 256 bits, a lane slice or any 256-bit chunk of
  // a register image, which is the same because no element crosses 64 bits.
  // The functions are static methods because the simulators then compile
  // them once instead of inlining them at every call.
  class valu_alu;

    // element access

    static function int ew_bits(logic [1:0] ew);
      return 8 << ew;
    endfunction

    static function logic [63:0] width_mask(int bits);
      if (bits >= 64)
        return '1;
      return (64'd1 << bits) - 64'd1;
    endfunction

    static function logic [63:0] get_elem(slice_t s, int bits, int e);
      slice_t shifted;
      shifted = s >> (e * bits);
      return shifted[63:0] & width_mask(bits);
    endfunction

    static function slice_t put_elem(slice_t s, int bits, int e, logic [63:0] value);
      slice_t mask;
      slice_t field;
      mask = slice_t'(width_mask(bits)) << (e * bits);
      field = slice_t'(value & width_mask(bits)) << (e * bits);
      return (s & ~mask) | field;
    endfunction

    // sign or zero extension to 66 bits, enough for any sum of two 64-bit values
    static function logic signed [65:0] extend(logic [63:0] value, int bits, logic sgn);
      logic [65:0] wide;
      wide = {2'b00, value & width_mask(bits)};
      if (sgn && value[bits-1])
        wide = wide | ~{2'b00, width_mask(bits)};
      return signed'(wide);
    endfunction

    static function logic [63:0] extend64(logic [63:0] value, int bits, logic sgn);
      logic signed [65:0] wide;
      wide = extend(value, bits, sgn);
      return wide[63:0];
    endfunction

    // integer add and subtract

    static function slice_t alu_addsub(slice_t a, slice_t b, logic sub, logic [1:0] ew,
                                          logic sgn, logic sat);
      int bits;
      slice_t result;
      logic signed [65:0] x;
      logic signed [65:0] y;
      logic signed [65:0] sum;
      logic signed [65:0] low;
      logic signed [65:0] high;
      bits = ew_bits(ew);
      result = '0;
      for (int e = 0; e < 256 / bits; e++) begin
        x = extend(get_elem(a, bits, e), bits, sgn);
        y = extend(get_elem(b, bits, e), bits, sgn);
        sum = sub ? x - y : x + y;
        if (sat) begin
          if (sgn) begin
            high = signed'({2'b00, width_mask(bits - 1)});
            low = -high - 66'sd1;
          end else begin
            high = signed'({2'b00, width_mask(bits)});
            low = 66'sd0;
          end
          if (sum > high)
            sum = high;
          if (sum < low)
            sum = low;
        end
        result = put_elem(result, bits, e, sum[63:0]);
      end
      return result;
    endfunction

    // widening multiply, ew gives the source width s

    static function slice_t alu_mul(slice_t a, slice_t b, logic high, logic [1:0] ew, logic sgn);
      int bits;
      slice_t result;
      logic [63:0] x;
      logic [63:0] y;
      logic signed [65:0] sx;
      logic signed [65:0] sy;
      logic signed [131:0] product;
      bits = ew_bits(ew);
      result = '0;
      for (int e = 0; e < 128 / bits; e++) begin
        x = get_elem(a, 2 * bits, e);
        y = get_elem(b, 2 * bits, e);
        if (high) begin
          x = x >> bits;
          y = y >> bits;
        end
        sx = extend(x, bits, sgn);
        sy = extend(y, bits, sgn);
        product = sx * sy;
        result = put_elem(result, 2 * bits, e, product[63:0]);
      end
      return result;
    endfunction

    // int8 multiply-accumulate on 16-bit elements

    static function slice_t alu_mac(slice_t d, slice_t a, slice_t b, logic high, logic sgn);
      slice_t result;
      logic [63:0] x;
      logic [63:0] y;
      int acc;
      int limit_low;
      int limit_high;
      limit_low = sgn ? -32768 : 0;
      limit_high = sgn ? 32767 : 65535;
      result = '0;
      for (int e = 0; e < 16; e++) begin
        x = get_elem(a, 16, e);
        y = get_elem(b, 16, e);
        if (high) begin
          x = x >> 8;
          y = y >> 8;
        end
        acc = int'(extend(get_elem(d, 16, e), 16, sgn))
            + int'(extend(x, 8, sgn)) * int'(extend(y, 8, sgn));
        if (acc > limit_high)
          acc = limit_high;
        if (acc < limit_low)
          acc = limit_low;
        result = put_elem(result, 16, e, 64'(acc));
      end
      return result;
    endfunction

    // FP32

    static function bit fp_is_nan(logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    static function bit fp_is_inf(logic [31:0] x);
      return x[30:23] == 8'hFF && x[22:0] == 0;
    endfunction

    static function bit fp_is_zero(logic [31:0] x);
      return x[30:23] == 8'h00;
    endfunction

    // Round a positive integer magnitude times 2^(scale) to 24 bits, then pack.
    // The biased exponent of bit p of the magnitude is p + scale + 127.
    static function logic [31:0] fp_round_pack(logic sign, logic [299:0] magnitude, int scale);
      int msb;
      int drop;
      int biased;
      logic [299:0] kept;
      logic [299:0] rest;
      logic [299:0] half;
      msb = -1;
      for (int i = 0; i < 300; i++)
        if (magnitude[i])
          msb = i;
      if (msb < 0)
        return {sign, 31'd0};
      drop = msb - 23;
      if (drop > 0) begin
        kept = magnitude >> drop;
        rest = magnitude & ((300'd1 << drop) - 300'd1);
        half = 300'd1 << (drop - 1);
        if (rest > half || (rest == half && kept[0]))
          kept = kept + 300'd1;
        if (kept[24]) begin
          kept = kept >> 1;
          msb = msb + 1;
        end
      end else begin
        kept = magnitude << (-drop);
      end
      biased = msb + scale + 127;
      if (biased < 1)
        return {sign, 31'd0};
      if (biased > 254)
        return {sign, 8'hFF, 23'd0};
      return {sign, 8'(biased), kept[22:0]};
    endfunction

    static function logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b, logic sub);
      logic sa;
      logic sb;
      int ea;
      int eb;
      int emin;
      logic [299:0] ma;
      logic [299:0] mb;
      logic [299:0] magnitude;
      logic sign;
      sa = a[31];
      sb = b[31] ^ sub;
      if (fp_is_nan(a) || fp_is_nan(b))
        return FP32_QNAN;
      if (fp_is_inf(a) && fp_is_inf(b))
        return (sa == sb) ? {sa, 8'hFF, 23'd0} : FP32_QNAN;
      if (fp_is_inf(a))
        return {sa, 8'hFF, 23'd0};
      if (fp_is_inf(b))
        return {sb, 8'hFF, 23'd0};
      if (fp_is_zero(a) && fp_is_zero(b))
        return {sa & sb, 31'd0};
      if (fp_is_zero(a))
        return {sb, b[30:0]};
      if (fp_is_zero(b))
        return a;
      ea = int'(a[30:23]);
      eb = int'(b[30:23]);
      emin = (ea < eb) ? ea : eb;
      ma = 300'({1'b1, a[22:0]}) << (ea - emin);
      mb = 300'({1'b1, b[22:0]}) << (eb - emin);
      if (sa == sb) begin
        magnitude = ma + mb;
        sign = sa;
      end else if (ma >= mb) begin
        magnitude = ma - mb;
        sign = sa;
      end else begin
        magnitude = mb - ma;
        sign = sb;
      end
      if (magnitude == 0)
        return 32'd0;
      return fp_round_pack(sign, magnitude, emin - 150);
    endfunction

    static function logic [31:0] fp32_mul(logic [31:0] a, logic [31:0] b);
      logic sign;
      logic [299:0] product;
      sign = a[31] ^ b[31];
      if (fp_is_nan(a) || fp_is_nan(b))
        return FP32_QNAN;
      if ((fp_is_inf(a) && fp_is_zero(b)) || (fp_is_zero(a) && fp_is_inf(b)))
        return FP32_QNAN;
      if (fp_is_inf(a) || fp_is_inf(b))
        return {sign, 8'hFF, 23'd0};
      if (fp_is_zero(a) || fp_is_zero(b))
        return {sign, 31'd0};
      product = 300'({1'b1, a[22:0]}) * 300'({1'b1, b[22:0]});
      return fp_round_pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
    endfunction

    static function logic [31:0] fp32_op(logic [31:0] a, logic [31:0] b, logic [2:0] aop);
      case (aop)
        AOP_FADD: return fp32_add(a, b, 1'b0);
        AOP_FSUB: return fp32_add(a, b, 1'b1);
        default:  return fp32_mul(a, b);
      endcase
    endfunction

    static function slice_t alu_fp(slice_t a, slice_t b, logic [2:0] aop);
      slice_t result;
      for (int k = 0; k < 8; k++)
        result[32*k +: 32] = fp32_op(a[32*k +: 32], b[32*k +: 32], aop);
      return result;
    endfunction

    // reductions

    static function logic [63:0] red_combine(logic [63:0] x, logic [63:0] y, logic sgn,
                                                logic [1:0] kind);
      bit y_less;
      if (kind == RED_SUM || kind == 2'd3)
        return x + y;
      y_less = sgn ? (signed'(y) < signed'(x)) : (y < x);
      if (kind == RED_MIN)
        return y_less ? y : x;
      return y_less ? x : y;
    endfunction

    static function logic [63:0] red_partial(slice_t a, logic [1:0] ew, logic sgn,
                                                logic [1:0] kind);
      int bits;
      logic [63:0] acc;
      bits = ew_bits(ew);
      acc = extend64(get_elem(a, bits, 0), bits, sgn);
      for (int e = 1; e < 256 / bits; e++)
        acc = red_combine(acc, extend64(get_elem(a, bits, e), bits, sgn), sgn, kind);
      return acc;
    endfunction

    // one micro-operation on a slice, as the lane array computes it before the write mask

    static function slice_t micro_op(logic [2:0] aop, logic high, logic [1:0] ew, logic sgn,
                                        logic sat, slice_t a, slice_t b, slice_t d);
      case (aop)
        AOP_ADD: return alu_addsub(a, b, 1'b0, ew, sgn, sat);
        AOP_SUB: return alu_addsub(a, b, 1'b1, ew, sgn, sat);
        AOP_MUL: return alu_mul(a, b, high, ew, sgn);
        AOP_MAC: return alu_mac(d, a, b, high, sgn);
        default: return alu_fp(a, b, aop);
      endcase
    endfunction

    // Word enables of one part of a slice. A 16-bit product half is a 128-bit
    // half of the slice and a 32-bit product quarter is one 64-bit quarter.
    static function logic [7:0] part_mask(logic [2:0] aop, logic [1:0] ew, logic [2:0] part);
      if (aop == AOP_FADD || aop == AOP_FSUB || aop == AOP_FMUL)
        return 8'b1 << part;
      if (aop == AOP_MUL && ew == EW_16)
        return 8'h0F << (4 * part[0]);
      if (aop == AOP_MUL && ew == EW_32)
        return 8'h03 << (2 * part[1:0]);
      return 8'hFF;
    endfunction

    static function int parts_of(logic [2:0] aop, logic [1:0] ew);
      if (aop == AOP_FADD || aop == AOP_FSUB || aop == AOP_FMUL)
        return 8;
      if (aop == AOP_MUL && ew == EW_16)
        return 2;
      if (aop == AOP_MUL && ew == EW_32)
        return 4;
      return 1;
    endfunction

    // issue to write-back request of a micro-operation
    static function int micro_latency(logic [2:0] aop, logic [1:0] ew);
      case (aop)
        AOP_ADD, AOP_SUB: begin
          if (ew == EW_64)
            return W_ADD64;
          if (ew == EW_32)
            return W_ADD32;
          return W_SHORT;
        end
        AOP_MUL: begin
          if (ew == EW_32)
            return W_MUL32;
          if (ew == EW_16)
            return W_MUL16;
          return W_SHORT;
        end
        AOP_MAC: return W_SHORT;
        default: return W_FP32;
      endcase
    endfunction

    static function slice_t word_merge(slice_t old, slice_t value, logic [7:0] mask);
      slice_t result;
      result = old;
      for (int k = 0; k < 8; k++)
        if (mask[k])
          result[32*k +: 32] = value[32*k +: 32];
      return result;
    endfunction

  endclass

  // operation word fields

  function automatic logic [4:0] word_opcode(logic [63:0] word);
    return word[OP_OPCODE_LSB +: 5];
  endfunction

  function automatic logic [1:0] word_thread(logic [63:0] word);
    return word[OP_THREAD_LSB +: 2];
  endfunction

  function automatic logic [7:0] word_tag(logic [63:0] word);
    return word[OP_TAG_LSB +: 8];
  endfunction

  function automatic bit op_illegal(logic [4:0] opcode, cfg_t cfg);
    case (opcode)
      OPC_ADD, OPC_SUB, OPC_MACL, OPC_MACH, OPC_FADD, OPC_FSUB, OPC_FMUL,
      OPC_RED, OPC_LOAD, OPC_STORE:
        return 1'b0;
      OPC_MULL, OPC_MULH:
        return cfg.ew == EW_64;
      default:
        return 1'b1;
    endcase
  endfunction

  // A grouped source may meet the destination range only at the same index.
  function automatic bit group_overlap(logic [5:0] vd, logic [5:0] source, cfg_t cfg);
    int distance;
    int group;
    group = 1 << cfg.group;
    distance = (int'(source) - int'(vd) + 64) % 64;
    return distance != 0 && (distance < group || distance > 64 - group);
  endfunction

  function automatic bit word_illegal(logic [63:0] word, cfg_t cfg);
    logic [5:0] vd;
    vd = word[OP_VD_LSB +: 6];
    if (op_illegal(word_opcode(word), cfg))
      return 1'b1;
    case (word_opcode(word))
      OPC_RED, OPC_LOAD, OPC_STORE:
        return 1'b0;
      default:
        return group_overlap(vd, word[OP_VA_LSB +: 6], cfg) ||
               group_overlap(vd, word[OP_VB_LSB +: 6], cfg);
    endcase
  endfunction

  function automatic logic [63:0] make_op(logic [1:0] thread, logic [4:0] opcode, logic [5:0] vd,
                                          logic [5:0] va, logic [5:0] vb, logic [7:0] tag);
    logic [63:0] word;
    word = '0;
    word[OP_THREAD_LSB +: 2] = thread;
    word[OP_OPCODE_LSB +: 5] = opcode;
    word[OP_VD_LSB +: 6] = vd;
    word[OP_VA_LSB +: 6] = va;
    word[OP_VB_LSB +: 6] = vb;
    word[OP_TAG_LSB +: 8] = tag;
    return word;
  endfunction

  function automatic logic [63:0] make_cfg(logic [1:0] thread, cfg_t cfg);
    logic [63:0] word;
    word = '0;
    word[OP_CLASS_BIT] = 1'b1;
    word[OP_THREAD_LSB +: 2] = thread;
    word[CFG_EW_LSB +: 2] = cfg.ew;
    word[CFG_SIGNED_BIT] = cfg.sgn;
    word[CFG_GROUP_LSB +: 2] = cfg.group;
    word[CFG_SAT_BIT] = cfg.sat;
    word[CFG_REDKIND_LSB +: 2] = cfg.redkind;
    return word;
  endfunction

  function automatic logic [63:0] make_restart(logic [1:0] thread);
    logic [63:0] word;
    word = '0;
    word[OP_CLASS_BIT] = 1'b1;
    word[OP_THREAD_LSB +: 2] = thread;
    word[CFG_RESTART_BIT] = 1'b1;
    return word;
  endfunction

  function automatic cfg_t word_cfg(logic [63:0] word);
    cfg_t cfg;
    cfg.ew = word[CFG_EW_LSB +: 2];
    cfg.sgn = word[CFG_SIGNED_BIT];
    cfg.group = word[CFG_GROUP_LSB +: 2];
    cfg.sat = word[CFG_SAT_BIT];
    cfg.redkind = word[CFG_REDKIND_LSB +: 2];
    return cfg;
  endfunction

  // Architectural state of the unit: 4 threads x 64 registers, each with a
  // flag that says whether its contents are known.
  class valu_arch;

    vreg_t regs [THREADS][64];
    bit known [THREADS][64];

    function new();
      forget_all();
    endfunction

    function void forget_all();
      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < 64; r++)
          known[t][r] = 1'b0;
    endfunction

    function void write_lines(int thread, int index, line_t line0, line_t line1, bit valid);
      regs[thread][index] = {line1, line0};
      known[thread][index] = valid;
    endfunction

    // Execute one legal arithmetic operation. Every source is read before
    // any destination is written.
    function void execute(logic [63:0] word, cfg_t cfg);
      logic [4:0] opcode;
      int thread;
      int vd;
      int va;
      int vb;
      int group;
      vreg_t results [8];
      bit result_known [8];
      vreg_t a;
      vreg_t b;
      vreg_t d;
      vreg_t r;
      opcode = word_opcode(word);
      thread = word_thread(word);
      vd = word[OP_VD_LSB +: 6];
      va = word[OP_VA_LSB +: 6];
      vb = word[OP_VB_LSB +: 6];
      group = 1 << cfg.group;
      for (int i = 0; i < group; i++) begin
        a = regs[thread][(va + i) % 64];
        b = regs[thread][(vb + i) % 64];
        d = regs[thread][(vd + i) % 64];
        result_known[i] = known[thread][(va + i) % 64] && known[thread][(vb + i) % 64];
        for (int c = 0; c < 4; c++) begin
          case (opcode)
            OPC_ADD: r[256*c +: 256] = valu_alu::alu_addsub(a[256*c +: 256], b[256*c +: 256], 1'b0,
                                                  cfg.ew, cfg.sgn, cfg.sat);
            OPC_SUB: r[256*c +: 256] = valu_alu::alu_addsub(a[256*c +: 256], b[256*c +: 256], 1'b1,
                                                  cfg.ew, cfg.sgn, cfg.sat);
            OPC_MULL: r[256*c +: 256] = valu_alu::alu_mul(a[256*c +: 256], b[256*c +: 256], 1'b0,
                                                cfg.ew, cfg.sgn);
            OPC_MULH: r[256*c +: 256] = valu_alu::alu_mul(a[256*c +: 256], b[256*c +: 256], 1'b1,
                                                cfg.ew, cfg.sgn);
            OPC_MACL: r[256*c +: 256] = valu_alu::alu_mac(d[256*c +: 256], a[256*c +: 256],
                                                b[256*c +: 256], 1'b0, cfg.sgn);
            OPC_MACH: r[256*c +: 256] = valu_alu::alu_mac(d[256*c +: 256], a[256*c +: 256],
                                                b[256*c +: 256], 1'b1, cfg.sgn);
            OPC_FADD: r[256*c +: 256] = valu_alu::alu_fp(a[256*c +: 256], b[256*c +: 256], AOP_FADD);
            OPC_FSUB: r[256*c +: 256] = valu_alu::alu_fp(a[256*c +: 256], b[256*c +: 256], AOP_FSUB);
            default:  r[256*c +: 256] = valu_alu::alu_fp(a[256*c +: 256], b[256*c +: 256], AOP_FMUL);
          endcase
        end
        if (opcode == OPC_MACL || opcode == OPC_MACH)
          result_known[i] = result_known[i] && known[thread][(vd + i) % 64];
        results[i] = r;
      end
      for (int i = 0; i < group; i++) begin
        regs[thread][(vd + i) % 64] = results[i];
        known[thread][(vd + i) % 64] = result_known[i];
      end
    endfunction

    function logic [63:0] reduce(int thread, int index, cfg_t cfg);
      vreg_t value;
      logic [63:0] acc;
      value = regs[thread][index];
      acc = valu_alu::red_partial(value[255:0], cfg.ew, cfg.sgn, cfg.redkind);
      for (int c = 1; c < 4; c++)
        acc = valu_alu::red_combine(acc, valu_alu::red_partial(value[256*c +: 256], cfg.ew, cfg.sgn, cfg.redkind),
                          cfg.sgn, cfg.redkind);
      return acc;
    endfunction

  endclass

  // records of the top model

  typedef struct packed {
    logic [63:0] word;
    cfg_t cfg;
    logic [15:0] epoch;
    logic either;
    logic abort;
    logic [31:0] accept_edge;
    logic [7:0] limit;
  } pending_t;

  typedef struct packed {
    line_t data;
    logic [15:0] epoch;
  } load_line_t;

  typedef struct packed {
    line_t data;
    logic known;
    logic [15:0] epoch;
  } store_line_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] thread;
    logic [7:0] tag;
    logic known;
  } red_result_t;

  // Prediction of the ports of valu_top. Every accepted word enters here,
  // and operations are executed in acceptance order as their completions
  // arrive, so the lines of a LOAD are always known by then. Each reset
  // starts a new epoch, and store lines of an ended epoch may be missing
  // at its end.
  class valu_top_model;

    valu_arch arch;
    cfg_t cfg [THREADS];
    pending_t pending[$];
    load_line_t load_lines[$];
    store_line_t store_expected[$];
    line_t store_seen[$];
    red_result_t red_expected[$];
    red_result_t red_seen[$];

    int core_edge = 0;
    int reset_count = 1;
    bit abort_stream = 1'b1;
    int window_until = -1;
    int gap_epoch = -1;

    int errors = 0;
    int completions = 0;
    int last_cmp_edge = 0;
    int lines_checked = 0;
    int lines_dropped = 0;
    int reds_checked = 0;
    int unchecked = 0;
    int aborted_seen = 0;
    int illegal_seen = 0;
    int red_completions = 0;
    int store_completions = 0;
    int lines_accepted = 0;
    int mac_done = 0;
    bit measuring = 1'b0;
    int window_start = -1;
    int window_end = -1;
    int window_macs = 0;
    int latency_checked = 0;
    int latency_max_int8 = 0;
    int latency_max_fp32 = 0;
    int last_latency = 0;

    function new();
      arch = new();
      for (int t = 0; t < THREADS; t++)
        cfg[t] = '0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("BENCH ERROR at %0t core edge %0d: %s", $time, core_edge, message);
    endfunction

    // store stream: a gap is allowed only among lines of an ended epoch
    function void store_match();
      store_line_t expected;
      while (store_seen.size() > 0 && store_expected.size() > 0) begin
        expected = store_expected[0];
        if (!expected.known || expected.data == store_seen[0]) begin
          if (int'(expected.epoch) == gap_epoch)
            fail($sformatf("store line of epoch %0d after a gap in that epoch", expected.epoch));
          if (expected.known)
            lines_checked++;
          else
            unchecked++;
          void'(store_expected.pop_front());
          void'(store_seen.pop_front());
        end else if (int'(expected.epoch) < reset_count) begin
          gap_epoch = expected.epoch;
          lines_dropped++;
          void'(store_expected.pop_front());
        end else begin
          fail($sformatf("store line mismatch: expected %h seen %h", expected.data, store_seen[0]));
          void'(store_expected.pop_front());
          void'(store_seen.pop_front());
        end
      end
    endfunction

    function void red_match();
      red_result_t expected;
      red_result_t seen;
      while (red_seen.size() > 0 && red_expected.size() > 0) begin
        expected = red_expected.pop_front();
        seen = red_seen.pop_front();
        if (seen.thread !== expected.thread || seen.tag !== expected.tag)
          fail($sformatf("reduction thread/tag: expected %0d/%0d seen %0d/%0d",
                         expected.thread, expected.tag, seen.thread, seen.tag));
        if (expected.known && seen.data !== expected.data)
          fail($sformatf("reduction data (tag %0d): expected %h seen %h",
                         expected.tag, expected.data, seen.data));
        if (expected.known)
          reds_checked++;
        else
          unchecked++;
      end
    endfunction

    function void line_accepted(line_t data);
      load_line_t line;
      line.data = data;
      line.epoch = reset_count;
      load_lines.push_back(line);
      lines_accepted++;
    endfunction

    function void store_line_seen(line_t data);
      store_seen.push_back(data);
      store_match();
    endfunction

    function void red_result_seen(logic [63:0] data, logic [1:0] thread, logic [7:0] tag);
      red_result_t seen;
      seen.data = data;
      seen.thread = thread;
      seen.tag = tag;
      seen.known = 1'b1;
      red_seen.push_back(seen);
      red_match();
    endfunction

    // effects of one operation with the status it completed with

    function void apply_load(pending_t entry, bit speculative);
      int thread;
      int vd;
      load_line_t first;
      load_line_t second;
      thread = word_thread(entry.word);
      vd = entry.word[OP_VD_LSB +: 6];
      if (!entry.either)
        while (load_lines.size() > 0 && int'(load_lines[0].epoch) < int'(entry.epoch))
          void'(load_lines.pop_front());
      if (load_lines.size() < 2) begin
        if (!speculative)
          fail($sformatf("LOAD tag %0d completed with fewer than two lines accepted",
                         word_tag(entry.word)));
        arch.known[thread][vd] = 1'b0;
        return;
      end
      first = load_lines.pop_front();
      second = load_lines.pop_front();
      arch.write_lines(thread, vd, first.data, second.data, 1'b1);
    endfunction

    function void apply_store(pending_t entry);
      int thread;
      int va;
      vreg_t value;
      store_line_t line;
      thread = word_thread(entry.word);
      va = entry.word[OP_VA_LSB +: 6];
      value = arch.regs[thread][va];
      line.known = arch.known[thread][va];
      line.epoch = entry.epoch;
      line.data = value[511:0];
      store_expected.push_back(line);
      line.data = value[1023:512];
      store_expected.push_back(line);
      store_match();
    endfunction

    function void apply_red(pending_t entry);
      red_result_t result;
      int thread;
      int va;
      thread = word_thread(entry.word);
      va = entry.word[OP_VA_LSB +: 6];
      result.data = arch.reduce(thread, va, entry.cfg);
      result.known = arch.known[thread][va];
      result.thread = 2'(thread);
      result.tag = word_tag(entry.word);
      red_expected.push_back(result);
      red_match();
    endfunction

    function void apply_effect(pending_t entry, bit speculative);
      case (word_opcode(entry.word))
        OPC_LOAD: apply_load(entry, speculative);
        OPC_STORE: apply_store(entry);
        OPC_RED: apply_red(entry);
        default: arch.execute(entry.word, entry.cfg);
      endcase
    endfunction

    // An accepted word, with the latency limit the stimulus gave it. A limit
    // with bit 7 set bounds the cycles since the previous completion instead.
    function void accept_word(logic [63:0] word, logic [7:0] limit);
      pending_t entry;
      logic [4:0] opcode;
      int thread;
      thread = word_thread(word);
      if (word[OP_CLASS_BIT]) begin
        if (word[CFG_RESTART_BIT]) begin
          abort_stream = 1'b0;
          window_until = -1;
        end else
          cfg[thread] = word_cfg(word);
        return;
      end
      opcode = word_opcode(word);
      entry.word = word;
      entry.cfg = cfg[thread];
      entry.accept_edge = core_edge;
      entry.limit = limit;
      entry.either = 1'b0;
      entry.abort = 1'b0;
      entry.epoch = 16'(reset_count);
      if (core_edge <= window_until) begin
        entry.epoch = 16'(reset_count - 1);
        if (opcode == OPC_LOAD || opcode == OPC_STORE)
          entry.either = 1'b1;
      end else if (abort_stream && (opcode == OPC_LOAD || opcode == OPC_STORE)) begin
        entry.abort = 1'b1;
      end
      pending.push_back(entry);
    endfunction

    function void complete(logic [1:0] thread, logic [7:0] tag, logic [3:0] status);
      pending_t entry;
      logic [4:0] opcode;
      logic [3:0] expected;
      int latency;
      int previous_edge;
      if (pending.size() == 0) begin
        fail($sformatf("completion with nothing pending: thread %0d tag %0d status %0d",
                       thread, tag, status));
        return;
      end
      entry = pending.pop_front();
      completions++;
      previous_edge = last_cmp_edge;
      last_cmp_edge = core_edge;
      opcode = word_opcode(entry.word);
      if (thread !== word_thread(entry.word) || tag !== word_tag(entry.word))
        fail($sformatf("completion order: expected thread %0d tag %0d, seen thread %0d tag %0d",
                       word_thread(entry.word), word_tag(entry.word), thread, tag));
      if (word_illegal(entry.word, entry.cfg))
        expected = STATUS_ILLEGAL;
      else if (entry.abort)
        expected = STATUS_ABORT;
      else
        expected = STATUS_DONE;
      if (entry.either && (status === STATUS_DONE || status === STATUS_ABORT))
        expected = status;
      if (status !== expected) begin
        fail($sformatf("status of opcode %h tag %0d: expected %0d seen %0d", opcode,
                       word_tag(entry.word), expected, status));
        return;
      end
      if (status == STATUS_ABORT)
        aborted_seen++;
      if (status == STATUS_ILLEGAL)
        illegal_seen++;
      if (status == STATUS_DONE)
        apply_effect(entry, 1'b0);
      latency = core_edge - int'(entry.accept_edge);
      last_latency = latency;
      if (entry.limit[7]) begin
        latency_checked++;
        if (core_edge - previous_edge > int'(entry.limit[6:0]))
          fail($sformatf("opcode %h tag %0d completed %0d cycles after the one before it, limit %0d",
                         opcode, word_tag(entry.word), core_edge - previous_edge,
                         entry.limit[6:0]));
      end else if (entry.limit != 0) begin
        latency_checked++;
        if (opcode >= OPC_FADD && opcode <= OPC_FMUL) begin
          if (latency > latency_max_fp32)
            latency_max_fp32 = latency;
        end else if (latency > latency_max_int8) begin
          latency_max_int8 = latency;
        end
        if (latency > int'(entry.limit))
          fail($sformatf("latency of opcode %h tag %0d: %0d cycles, limit %0d", opcode,
                         word_tag(entry.word), latency, entry.limit));
      end
      if (opcode == OPC_RED)
        red_completions++;
      if (opcode == OPC_STORE && status == STATUS_DONE)
        store_completions++;
      if (opcode == OPC_MACL || opcode == OPC_MACH) begin
        mac_done++;
        if (measuring && window_start < 0) begin
          window_start = core_edge + 16;
          window_end = window_start + 400;
        end
        if (core_edge >= window_start && core_edge < window_end)
          window_macs++;
      end
    endfunction

    // Start of a reset. A memory reset alone lets LOADs and STOREs in flight,
    // and those accepted in the next few cycles, complete with 0 or 1. A
    // restart taken at a later core edge answers the reset and closes that
    // window. One taken before the fall leaves the window open.
    function void reset_start(bit core, bit mem);
      reset_count++;
      abort_stream = 1'b1;
      if (mem && !core) begin
        window_until = core_edge + 6;
        for (int i = 0; i < pending.size(); i++) begin
          if (word_opcode(pending[i].word) == OPC_LOAD || word_opcode(pending[i].word) == OPC_STORE)
            if (!pending[i].abort)
              pending[i].either = 1'b1;
          pending[i].epoch = 16'(reset_count - 1);
        end
      end
    endfunction

    // A core reset drops every operation in flight. Operations still pending
    // are applied as if they had completed, so store lines and reduction
    // results that left before the reset still find their expected values.
    function void core_reset_flush();
      pending_t entry;
      logic [4:0] opcode;
      while (pending.size() > 0) begin
        entry = pending.pop_front();
        opcode = word_opcode(entry.word);
        if (word_illegal(entry.word, entry.cfg))
          continue;
        if ((opcode == OPC_LOAD || opcode == OPC_STORE) && entry.abort)
          continue;
        apply_effect(entry, 1'b1);
      end
      red_match();
      if (red_seen.size() > 0)
        fail($sformatf("%0d reduction results without an operation", red_seen.size()));
      red_seen.delete();
      red_expected.delete();
      store_match();
      arch.forget_all();
      for (int t = 0; t < THREADS; t++)
        cfg[t] = '0;
    endfunction

    function bit memory_op_pending();
      logic [4:0] opcode;
      foreach (pending[i]) begin
        opcode = word_opcode(pending[i].word);
        if ((opcode == OPC_LOAD || opcode == OPC_STORE) && !pending[i].abort)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit streams_empty();
      return store_expected.size() == 0 && store_seen.size() == 0 && red_seen.size() == 0 &&
             red_expected.size() == 0;
    endfunction

    function void final_checks();
      store_match();
      red_match();
      foreach (store_expected[i])
        if (int'(store_expected[i].epoch) == reset_count)
          fail($sformatf("store line %0d of the last epoch never left", i));
      if (store_seen.size() > 0)
        fail($sformatf("%0d store lines without a STORE", store_seen.size()));
      if (red_expected.size() > 0)
        fail($sformatf("%0d reduction results never left", red_expected.size()));
      if (red_seen.size() > 0)
        fail($sformatf("%0d reduction results without a RED", red_seen.size()));
      if (pending.size() > 0)
        fail($sformatf("%0d operations never completed", pending.size()));
    endfunction

  endclass

endpackage
