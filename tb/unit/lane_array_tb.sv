// Random self-checking testbench for lane_array

module lane_array_tb;
  import valu_pkg::*;

  localparam int CYCLES = 40000;
  localparam int HORIZON = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #370 clk = ~clk;

  // device under test
  logic [255:0] opnd_a;
  logic [255:0] opnd_b;
  logic [255:0] opnd_d;
  logic         start_valid;
  logic [2:0]   start_op;
  logic         start_high;
  logic [1:0]   start_ew;
  logic         start_signed;
  logic         start_sat;
  logic         start_chain;
  logic [2:0]   start_sub;
  logic [7:0]   start_reg;
  logic [4:0]   start_cq;
  logic         res_valid;
  logic [7:0]   res_reg;
  logic [4:0]   res_cq;
  logic [7:0]   res_wen;
  logic [255:0] res_data;

  lane_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .opnd_a(opnd_a),
    .opnd_b(opnd_b),
    .opnd_d(opnd_d),
    .start_valid(start_valid),
    .start_op(start_op),
    .start_high(start_high),
    .start_ew(start_ew),
    .start_signed(start_signed),
    .start_sat(start_sat),
    .start_chain(start_chain),
    .start_sub(start_sub),
    .start_reg(start_reg),
    .start_cq(start_cq),
    .res_valid(res_valid),
    .res_reg(res_reg),
    .res_cq(res_cq),
    .res_wen(res_wen),
    .res_data(res_data)
  );

  // integer reference
  function automatic logic [255:0] ref_add(logic [255:0] a, logic [255:0] b, logic sub, int width, logic sgn, logic sat);
    logic [255:0] result;
    for (int e = 0; e < 256 / width; e++) begin
      logic [65:0] x;
      logic [65:0] y;
      logic [65:0] total;
      logic [65:0] high;
      logic [65:0] low;
      x = '0;
      y = '0;
      for (int i = 0; i < width; i++) begin
        x[i] = a[width * e + i];
        y[i] = b[width * e + i];
      end
      if (sgn) begin
        for (int i = width; i < 66; i++) begin
          x[i] = x[width - 1];
          y[i] = y[width - 1];
        end
        high = (66'd1 << (width - 1)) - 66'd1;
        low = -(66'd1 << (width - 1));
      end else begin
        high = (66'd1 << width) - 66'd1;
        low = '0;
      end
      total = sub ? x - y : x + y;
      if (sat) begin
        if ($signed(total) > $signed(high)) begin
          total = high;
        end else if ($signed(total) < $signed(low)) begin
          total = low;
        end
      end
      for (int i = 0; i < width; i++) begin
        result[width * e + i] = total[i];
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] ref_mul(logic [255:0] a, logic [255:0] b, int source, logic sgn, logic high);
    logic [255:0] result;
    for (int e = 0; e < 128 / source; e++) begin
      logic [63:0] x;
      logic [63:0] y;
      logic [127:0] product;
      x = '0;
      y = '0;
      for (int i = 0; i < source; i++) begin
        x[i] = a[2 * source * e + source * high + i];
        y[i] = b[2 * source * e + source * high + i];
      end
      if (sgn) begin
        for (int i = source; i < 64; i++) begin
          x[i] = x[source - 1];
          y[i] = y[source - 1];
        end
      end
      product = {{64{sgn & x[63]}}, x} * {{64{sgn & y[63]}}, y};
      for (int i = 0; i < 2 * source; i++) begin
        result[2 * source * e + i] = product[i];
      end
    end
    return result;
  endfunction

  function automatic logic [255:0] ref_mac(logic [255:0] a, logic [255:0] b, logic [255:0] acc, logic sgn, logic high);
    logic [255:0] result;
    for (int e = 0; e < 16; e++) begin
      int x;
      int y;
      int d;
      int total;
      x = sgn ? int'($signed(a[16 * e + 8 * high +: 8])) : int'(a[16 * e + 8 * high +: 8]);
      y = sgn ? int'($signed(b[16 * e + 8 * high +: 8])) : int'(b[16 * e + 8 * high +: 8]);
      d = sgn ? int'($signed(acc[16 * e +: 16])) : int'(acc[16 * e +: 16]);
      total = d + x * y;
      if (sgn) begin
        if (total > 32767) total = 32767;
        if (total < -32768) total = -32768;
      end else begin
        if (total > 65535) total = 65535;
      end
      result[16 * e +: 16] = 16'(total);
    end
    return result;
  endfunction

  // FP32 reference on exact wide integers, value = magnitude x 2^scale
  logic tie_seen;

  function automatic logic [31:0] fp_pack(logic sign, logic [319:0] magnitude, int scale);
    int top;
    int biased;
    logic [319:0] kept;
    logic [319:0] rest;
    logic [319:0] half;
    tie_seen = 1'b0;
    top = -1;
    for (int i = 0; i < 320; i++) begin
      if (magnitude[i]) top = i;
    end
    if (top < 0) begin
      return {sign, 31'd0};
    end
    if (top > 23) begin
      kept = magnitude >> (top - 23);
      rest = magnitude & ((320'd1 << (top - 23)) - 320'd1);
      half = 320'd1 << (top - 24);
      tie_seen = rest == half;
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 320'd1;
      end
      if (kept[24]) begin
        kept = kept >> 1;
        top = top + 1;
      end
    end else begin
      kept = magnitude << (23 - top);
    end
    biased = top + scale + 127;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic logic fp_is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic fp_is_inf(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic fp_is_zero(logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] ref_fadd(logic [31:0] a, logic [31:0] b, logic sub);
    logic sa;
    logic sb;
    logic [319:0] ma;
    logic [319:0] mb;
    int low;
    sa = a[31];
    sb = b[31] ^ sub;
    if (fp_is_nan(a) || fp_is_nan(b)) return FP32_QNAN;
    if (fp_is_inf(a) && fp_is_inf(b)) return (sa == sb) ? {sa, 8'hFF, 23'd0} : FP32_QNAN;
    if (fp_is_inf(a)) return {sa, 8'hFF, 23'd0};
    if (fp_is_inf(b)) return {sb, 8'hFF, 23'd0};
    if (fp_is_zero(a) && fp_is_zero(b)) return {sa & sb, 31'd0};
    if (fp_is_zero(a)) return {sb, b[30:0]};
    if (fp_is_zero(b)) return {sa, a[30:0]};
    low = (a[30:23] < b[30:23]) ? int'(a[30:23]) : int'(b[30:23]);
    ma = 320'({1'b1, a[22:0]}) << (int'(a[30:23]) - low);
    mb = 320'({1'b1, b[22:0]}) << (int'(b[30:23]) - low);
    if (sa == sb) return fp_pack(sa, ma + mb, low - 150);
    if (ma > mb) return fp_pack(sa, ma - mb, low - 150);
    if (mb > ma) return fp_pack(sb, mb - ma, low - 150);
    return 32'd0;
  endfunction

  function automatic logic [31:0] ref_fmul(logic [31:0] a, logic [31:0] b);
    logic sign;
    sign = a[31] ^ b[31];
    if (fp_is_nan(a) || fp_is_nan(b)) return FP32_QNAN;
    if ((fp_is_inf(a) && fp_is_zero(b)) || (fp_is_inf(b) && fp_is_zero(a))) return FP32_QNAN;
    if (fp_is_inf(a) || fp_is_inf(b)) return {sign, 8'hFF, 23'd0};
    if (fp_is_zero(a) || fp_is_zero(b)) return {sign, 31'd0};
    return fp_pack(sign, 320'({1'b1, a[22:0]}) * 320'({1'b1, b[22:0]}), int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // operand generation
  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // integers with extreme values in some 8- or 16-bit fields
  function automatic logic [255:0] random_int();
    logic [255:0] value;
    value = random_wide();
    for (int i = 0; i < 32; i++) begin
      case ($urandom_range(0, 9))
        0: value[8 * i +: 8] = 8'h00;
        1: value[8 * i +: 8] = 8'hFF;
        2: value[8 * i +: 8] = 8'h7F;
        3: value[8 * i +: 8] = 8'h80;
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic logic [31:0] random_float(logic [31:0] other);
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(0, 19))
      0: value = {value[31], 31'd0};
      1: value = {value[31], 8'd0, value[22:0]};
      2: value = {value[31], 8'hFF, 23'd0};
      3: value = {value[31], 8'hFF, value[22:0] | 23'd1};
      4: value[30:23] = 8'(250 + $urandom_range(0, 4));
      5: value[30:23] = 8'(1 + $urandom_range(0, 4));
      6: value = {~other[31], other[30:0]};
      7: value = {value[31], other[30:23] - 8'(24), 23'd0};
      8: value = {value[31], other[30:23] - 8'(24), 23'd0} | {31'd0, other[0]};
      9: value = {value[31], other[30:0] ^ 31'(1 << $urandom_range(0, 5))};
      10: value[30:23] = other[30:23] + 8'($urandom_range(0, 60)) - 8'd30;
      11: value[30:23] = 8'(127 - $urandom_range(0, 1) - (int'(other[30:23]) - 127));
      12: value[30:23] = 8'(254 - int'(other[30:23]) + 127 + $urandom_range(0, 2) - 1);
      13: value[30:23] = 8'(1 - int'(other[30:23]) + 127 + $urandom_range(0, 24));
      14: value = {value[31], other[30:23], other[22:0] + 23'($urandom_range(0, 3)) - 23'd1};
      default: ;
    endcase
    return value;
  endfunction

  // expected results, by cycle
  typedef struct {
    logic         valid;
    logic [7:0]   dest;
    logic [4:0]   cq;
    logic [7:0]   wen;
    logic [255:0] data;
    string        what;
  } expect_t;

  expect_t expected [HORIZON];

  // coverage tallies
  int cover_fp [string];
  int chain_back_to_back = 0;
  int chain_after_gap = 0;
  int idle_before = 0;
  logic [6:0] fp_seen = '0;

  function automatic void count_fp(logic [31:0] a, logic [31:0] b, logic [31:0] result, logic tie);
    if (fp_is_zero(a) && a[22:0] != 0 || fp_is_zero(b) && b[22:0] != 0) cover_fp["subnormal input"]++;
    if (fp_is_zero(a) || fp_is_zero(b)) cover_fp["zero input"]++;
    if (fp_is_inf(a) || fp_is_inf(b)) cover_fp["infinite input"]++;
    if (fp_is_nan(a) || fp_is_nan(b)) cover_fp["NaN input"]++;
    if (result == FP32_QNAN) cover_fp["NaN result"]++;
    if (fp_is_inf(result) && !fp_is_inf(a) && !fp_is_inf(b)) cover_fp["overflow"]++;
    if (result[30:0] == 0 && !fp_is_zero(a) && !fp_is_zero(b)) cover_fp["zero from nonzero inputs"]++;
    if (result == 32'h8000_0000) cover_fp["negative zero"]++;
    if (tie) cover_fp["tie"]++;
    if (!fp_is_zero(a) && !fp_is_zero(b) && (a[30:23] > b[30:23] + 24 || b[30:23] > a[30:23] + 24)) cover_fp["exponents 25 or more apart"]++;
  endfunction

  int cycle = 0;
  int errors = 0;
  int results = 0;
  int starts [8];
  logic last_was_mac = 1'b0;
  logic [255:0] last_mac_result;

  // checker
  task automatic check_cycle();
    expect_t slot;
    slot = expected[cycle % HORIZON];
    if (res_valid !== slot.valid) begin
      errors++;
      $error("cycle %0d: res_valid %b, expected %b (%s)", cycle, res_valid, slot.valid, slot.what);
    end else if (slot.valid) begin
      results++;
      if (res_reg !== slot.dest || res_cq !== slot.cq || res_wen !== slot.wen) begin
        errors++;
        $error("cycle %0d: %s reg %h cq %h wen %h, expected %h %h %h", cycle, slot.what, res_reg, res_cq, res_wen, slot.dest, slot.cq, slot.wen);
      end
      for (int w = 0; w < 8; w++) begin
        if (slot.wen[w] && res_data[32 * w +: 32] !== slot.data[32 * w +: 32]) begin
          errors++;
          $error("cycle %0d: %s word %0d is %h, expected %h", cycle, slot.what, w, res_data[32 * w +: 32], slot.data[32 * w +: 32]);
        end
      end
    end
    expected[cycle % HORIZON].valid = 1'b0;
  endtask

  // one random start, if its result slot is free
  task automatic drive_cycle(int idle_percent);
    int kind;
    int latency;
    logic [2:0] op;
    logic [1:0] ew;
    logic [2:0] sub;
    logic high;
    logic sgn;
    logic sat;
    logic chain;
    logic [255:0] a;
    logic [255:0] b;
    logic [255:0] d;
    logic [255:0] data;
    logic [7:0] wen;
    string what;

    idle_before++;
    start_valid = 1'b0;
    start_op = 3'($urandom);
    start_high = 1'($urandom);
    start_ew = 2'($urandom);
    start_signed = 1'($urandom);
    start_sat = 1'($urandom);
    start_chain = 1'($urandom);
    start_sub = 3'($urandom);
    start_reg = 8'($urandom);
    start_cq = 5'($urandom);
    opnd_a = random_wide();
    opnd_b = random_wide();
    opnd_d = random_wide();
    if ($urandom_range(0, 99) < idle_percent) return;

    kind = $urandom_range(0, 7);
    ew = 2'($urandom);
    high = 1'($urandom);
    sgn = 1'($urandom);
    sat = 1'($urandom);
    chain = 1'b0;
    sub = 3'($urandom);
    a = random_int();
    b = random_int();
    d = random_int();
    case (kind)
      0, 1: begin
        op = kind == 0 ? AOP_ADD : AOP_SUB;
        // fields that make a carry run through whole cells
        for (int i = 0; i < 16; i++) begin
          case ($urandom_range(0, 5))
            0: b[16 * i +: 16] = a[16 * i +: 16];
            1: b[16 * i +: 16] = ~a[16 * i +: 16];
            2: b[16 * i +: 16] = ~a[16 * i +: 16] + 16'(kind);
            default: ;
          endcase
        end
        latency = (ew == EW_64) ? 5 : (ew == EW_32) ? 3 : 2;
        data = ref_add(a, b, kind == 1, 8 << ew, sgn, sat);
        wen = 8'hFF;
        what = $sformatf("%s ew %0d signed %0d sat %0d", kind == 0 ? "add" : "sub", ew, sgn, sat);
      end
      2: begin
        op = AOP_MUL;
        if (ew == EW_64) ew = EW_8;
        latency = (ew == EW_32) ? 4 : (ew == EW_16) ? 3 : 2;
        data = ref_mul(a, b, 8 << ew, sgn, high);
        wen = (ew == EW_32) ? 8'h03 << (2 * sub[1:0]) : (ew == EW_16) ? (sub[0] ? 8'hF0 : 8'h0F) : 8'hFF;
        what = $sformatf("mul s %0d signed %0d high %0d sub %0d", 8 << ew, sgn, high, sub);
      end
      3, 4: begin
        op = AOP_MAC;
        latency = 2;
        chain = last_was_mac && ($urandom_range(0, 3) != 0);
        data = ref_mac(a, b, chain ? last_mac_result : d, sgn, high);
        wen = 8'hFF;
        what = $sformatf("mac signed %0d high %0d chain %0d", sgn, high, chain);
      end
      5, 6, 7: begin
        op = (kind == 5) ? AOP_FADD : (kind == 6) ? AOP_FSUB : AOP_FMUL;
        latency = 6;
        a = random_wide();
        b = random_wide();
        for (int i = 0; i < 8; i++) begin
          a[32 * i +: 32] = random_float(b[32 * i +: 32]);
          b[32 * i +: 32] = random_float(a[32 * i +: 32]);
        end
        data = '0;
        for (int n = 1; n <= 8; n++) begin
          int i;
          i = (int'(sub) + n) % 8;
          data[32 * i +: 32] = (kind == 7) ? ref_fmul(a[32 * i +: 32], b[32 * i +: 32]) : ref_fadd(a[32 * i +: 32], b[32 * i +: 32], kind == 6);
        end
        fp_seen = {fp_seen[5:0], tie_seen && !fp_is_zero(a[32 * sub +: 32]) && !fp_is_zero(b[32 * sub +: 32])};
        wen = 8'd1 << sub;
        what = $sformatf("fp op %0d element %0d a %h b %h", op, sub, a[32 * sub +: 32], b[32 * sub +: 32]);
      end
      default: ;
    endcase

    // the result path takes one result a cycle
    if (expected[(cycle + latency) % HORIZON].valid) return;

    start_valid = 1'b1;
    start_op = op;
    start_high = high;
    start_ew = ew;
    start_signed = sgn;
    start_sat = sat;
    start_chain = chain;
    start_sub = sub;
    opnd_a = a;
    opnd_b = b;
    opnd_d = chain ? random_wide() : d;
    starts[op]++;
    if (op >= AOP_FADD) begin
      count_fp(a[32 * sub +: 32], b[32 * sub +: 32], data[32 * sub +: 32], fp_seen[0]);
    end
    if (chain) begin
      if (idle_before == 1) chain_back_to_back++;
      else chain_after_gap++;
    end
    idle_before = 0;
    last_was_mac = op == AOP_MAC;
    if (op == AOP_MAC) begin
      last_mac_result = data;
    end
    expected[(cycle + latency) % HORIZON] = '{1'b1, start_reg, start_cq, wen, data, what};
  endtask

  // FP32 cases worked out by hand, as op, a, b and result
  localparam int DIRECTED = 34;
  localparam logic [98:0] DIRECTED_CASES [DIRECTED] = '{
    {AOP_FADD, 32'h3F800000, 32'h33800000, 32'h3F800000},
    {AOP_FADD, 32'h3F800001, 32'h33800000, 32'h3F800002},
    {AOP_FADD, 32'h3F800000, 32'hBF800000, 32'h00000000},
    {AOP_FADD, 32'h80000000, 32'h80000000, 32'h80000000},
    {AOP_FSUB, 32'h80000000, 32'h00000000, 32'h80000000},
    {AOP_FSUB, 32'h00000000, 32'h00000000, 32'h00000000},
    {AOP_FADD, 32'h80000000, 32'h00000000, 32'h00000000},
    {AOP_FADD, 32'h7F800000, 32'hFF800000, 32'h7FC00000},
    {AOP_FADD, 32'h7F800000, 32'h7F800000, 32'h7F800000},
    {AOP_FMUL, 32'h00000000, 32'h7F800000, 32'h7FC00000},
    {AOP_FMUL, 32'h00000001, 32'hFF800000, 32'h7FC00000},
    {AOP_FMUL, 32'h00800000, 32'h3F000000, 32'h00000000},
    {AOP_FMUL, 32'h80800000, 32'h3F000000, 32'h80000000},
    {AOP_FMUL, 32'h00800001, 32'h3F7FFFFF, 32'h00800000},
    {AOP_FMUL, 32'h00800000, 32'h3F7FFFFF, 32'h00000000},
    {AOP_FADD, 32'h7F7FFFFF, 32'h73000000, 32'h7F800000},
    {AOP_FADD, 32'h7F7FFFFF, 32'h72FFFFFF, 32'h7F7FFFFF},
    {AOP_FMUL, 32'h7F000000, 32'h40000000, 32'h7F800000},
    {AOP_FMUL, 32'h3F800000, 32'h3F800000, 32'h3F800000},
    {AOP_FMUL, 32'h40400000, 32'h40400000, 32'h41100000},
    {AOP_FADD, 32'h3F800000, 32'h00000001, 32'h3F800000},
    {AOP_FADD, 32'h00800000, 32'h80800000, 32'h00000000},
    {AOP_FSUB, 32'h00800001, 32'h00800000, 32'h00000000},
    {AOP_FSUB, 32'h3F800000, 32'h3F7FFFFF, 32'h33800000},
    {AOP_FADD, 32'h4B000000, 32'h3F000000, 32'h4B000000},
    {AOP_FADD, 32'h4B000001, 32'h3F000000, 32'h4B000002},
    {AOP_FADD, 32'hFFC00001, 32'h3F800000, 32'h7FC00000},
    {AOP_FMUL, 32'h7FC00000, 32'h00000000, 32'h7FC00000},
    {AOP_FSUB, 32'h7F800000, 32'h7F800000, 32'h7FC00000},
    {AOP_FSUB, 32'hFF800000, 32'h7F800000, 32'hFF800000},
    {AOP_FADD, 32'h3F800000, 32'h2F800000, 32'h3F800000},
    {AOP_FSUB, 32'h3F800000, 32'h2F800000, 32'h3F800000},
    {AOP_FSUB, 32'h3F800000, 32'h33800000, 32'h3F7FFFFF},
    {AOP_FSUB, 32'h3F800000, 32'h33000000, 32'h3F800000}
  };

  function automatic logic [31:0] ref_fp(logic [2:0] op, logic [31:0] a, logic [31:0] b);
    return (op == AOP_FMUL) ? ref_fmul(a, b) : ref_fadd(a, b, op == AOP_FSUB);
  endfunction

  // the reference against the hand-worked cases
  task automatic check_reference();
    for (int i = 0; i < DIRECTED; i++) begin
      logic [2:0] op;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] result;
      {op, a, b, result} = DIRECTED_CASES[i];
      if (ref_fp(op, a, b) !== result) begin
        errors++;
        $error("reference gives %h for case %0d, expected %h", ref_fp(op, a, b), i, result);
      end
    end
  endtask

  // one hand-worked case through the array, in a random element
  task automatic drive_directed(int index);
    logic [2:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] result;
    logic [2:0] sub;
    string what;
    {op, a, b, result} = DIRECTED_CASES[index];
    what = $sformatf("directed case %0d", index);
    sub = 3'($urandom);
    start_valid = 1'b1;
    start_op = op;
    start_sub = sub;
    start_reg = 8'($urandom);
    start_cq = 5'($urandom);
    opnd_a = random_wide();
    opnd_b = random_wide();
    opnd_a[32 * sub +: 32] = a;
    opnd_b[32 * sub +: 32] = b;
    last_was_mac = 1'b0;
    idle_before = 0;
    starts[op]++;
    expected[(cycle + 6) % HORIZON] = '{1'b1, start_reg, start_cq, 8'd1 << sub, {8{result}}, what};
  endtask

  // a reduce start gives no result but ends a chain
  task automatic drive_reduce();
    start_valid = 1'b1;
    start_op = AOP_RED;
    last_was_mac = 1'b0;
    idle_before = 0;
    starts[AOP_RED]++;
  endtask

  initial begin
    for (int i = 0; i < HORIZON; i++) begin
      expected[i].valid = 1'b0;
    end
    start_valid = 1'b0;
    start_op = '0;
    start_high = 1'b0;
    start_ew = '0;
    start_signed = 1'b0;
    start_sat = 1'b0;
    start_chain = 1'b0;
    start_sub = '0;
    start_reg = '0;
    start_cq = '0;
    opnd_a = '0;
    opnd_b = '0;
    opnd_d = '0;
    check_reference();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle();
      // hand-worked cases, then phases of dense starts, sparse starts and reduces
      if (cycle < DIRECTED) begin
        drive_directed(cycle);
      end else if (cycle < CYCLES - HORIZON) begin
        if ((cycle / 500) % 3 == 2 && $urandom_range(0, 19) == 0) begin
          drive_reduce();
        end else begin
          drive_cycle(((cycle / 500) % 3 == 1) ? 60 : 0);
        end
      end else begin
        start_valid = 1'b0;
      end
    end

    $display("results checked %0d, starts add %0d sub %0d mul %0d mac %0d fadd %0d fsub %0d fmul %0d red %0d",
             results, starts[0], starts[1], starts[2], starts[3], starts[4], starts[5], starts[6], starts[7]);
    $display("chained MACs back to back %0d, after a gap %0d", chain_back_to_back, chain_after_gap);
    foreach (cover_fp[name]) begin
      $display("fp %s: %0d", name, cover_fp[name]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
