// Arithmetic array of one lane: sixteen cells and the array's additive and
// FP32 stages. A micro-operation starts in stage 1 and leaves from the last
// register of its class, two to six cycles later. Every piece of hardware is
// used at one fixed stage, so any sequence of starts, one a cycle, runs
// without conflict, and the sequencer keeps results from meeting at the output.
module lane_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] opnd_a,
  input  logic [255:0] opnd_b,
  input  logic [255:0] opnd_d,
  input  logic         start_valid,
  input  logic [2:0]   start_op,
  input  logic         start_high,
  input  logic [1:0]   start_ew,
  input  logic         start_signed,
  input  logic         start_sat,
  input  logic         start_chain,
  input  logic [2:0]   start_sub,
  input  logic [7:0]   start_reg,
  input  logic [4:0]   start_cq,
  output logic         res_valid,
  output logic [7:0]   res_reg,
  output logic [4:0]   res_cq,
  output logic [7:0]   res_wen,
  output logic [255:0] res_data
);

  import valu_pkg::*;

  typedef struct packed {
    logic [2:0] last;
    logic       add;
    logic       sub;
    logic       mul;
    logic       mac;
    logic       fadd;
    logic       fmul;
    logic [1:0] ew;
    logic       sat;
    logic       sgn;
    logic [7:0] dest;
    logic [4:0] cq;
    logic [7:0] wen;
  } control_t;

  typedef struct packed {
    logic       sign;
    logic [9:0] exponent;
    logic       nan;
    logic       inf;
    logic       zero;
    logic       zero_sign;
  } fp_side_t;

  // decode
  control_t start_ctl;

  always_comb begin
    start_ctl = '0;
    start_ctl.add = (start_op == AOP_ADD) || (start_op == AOP_SUB);
    start_ctl.sub = start_op == AOP_SUB;
    start_ctl.mul = start_op == AOP_MUL;
    start_ctl.mac = start_op == AOP_MAC;
    start_ctl.fadd = (start_op == AOP_FADD) || (start_op == AOP_FSUB);
    start_ctl.fmul = start_op == AOP_FMUL;
    start_ctl.ew = start_ew;
    start_ctl.sat = start_sat;
    start_ctl.sgn = start_signed;
    start_ctl.dest = start_reg;
    start_ctl.cq = start_cq;

    if (start_ctl.add) begin
      start_ctl.last = (start_ew == EW_64) ? 3'd5 : (start_ew == EW_32) ? 3'd3 : 3'd2;
    end else if (start_ctl.mul) begin
      start_ctl.last = (start_ew == EW_32) ? 3'd4 : (start_ew == EW_16) ? 3'd3 : 3'd2;
    end else if (start_ctl.mac) begin
      start_ctl.last = 3'd2;
    end else begin
      start_ctl.last = 3'd6;
    end

    if (start_ctl.fadd || start_ctl.fmul) begin
      start_ctl.wen = 8'd1 << start_sub;
    end else if (start_ctl.mul && start_ew == EW_16) begin
      start_ctl.wen = start_sub[0] ? 8'hF0 : 8'h0F;
    end else if (start_ctl.mul && start_ew == EW_32) begin
      start_ctl.wen = 8'h03 << (2 * start_sub[1:0]);
    end else begin
      start_ctl.wen = 8'hFF;
    end
  end

  // control pipeline
  logic     valid_q [1:6];
  control_t ctl_q [1:6];
  logic     going_on [1:5];

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      going_on[k] = valid_q[k] && (ctl_q[k].last != 3'(k));
    end
  end

  // The last stage of each micro-operation is marked one stage ahead, which
  // keeps the compare off the result path.
  logic final_q [2:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 6; k++) begin
        valid_q[k] <= 1'b0;
      end
      for (int k = 2; k <= 6; k++) begin
        final_q[k] <= 1'b0;
      end
    end else begin
      valid_q[1] <= start_valid && (start_op != AOP_RED);
      for (int k = 2; k <= 6; k++) begin
        valid_q[k] <= going_on[k - 1];
        final_q[k] <= going_on[k - 1] && (ctl_q[k - 1].last == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    ctl_q[1] <= start_ctl;
    for (int k = 2; k <= 6; k++) begin
      ctl_q[k] <= ctl_q[k - 1];
    end
  end

  // clock gates, one per register group and stage
  localparam int GATE_CELL1 = 0;
  localparam int GATE_FP1 = 1;
  localparam int GATE_CELL2 = 2;
  localparam int GATE_FP2 = 3;
  localparam int GATE_WIDE3 = 4;
  localparam int GATE_TREE3 = 5;
  localparam int GATE_WIDE4 = 6;
  localparam int GATE_SUM4 = 7;
  localparam int GATE_WIDE5 = 8;
  localparam int GATE_FP5 = 9;
  localparam int GATE_FP6 = 10;
  localparam int GATES = 11;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated;

  always_comb begin
    gate_enable[GATE_CELL1] = start_valid && (start_ctl.add || start_ctl.mul || start_ctl.mac || start_ctl.fmul);
    gate_enable[GATE_FP1] = start_valid && (start_ctl.fadd || start_ctl.fmul);
    gate_enable[GATE_CELL2] = going_on[1] && !ctl_q[1].fadd;
    gate_enable[GATE_FP2] = going_on[1] && (ctl_q[1].fadd || ctl_q[1].fmul);
    gate_enable[GATE_WIDE3] = going_on[2] && (ctl_q[2].add || (ctl_q[2].mul && ctl_q[2].ew == EW_16));
    gate_enable[GATE_TREE3] = going_on[2] && ((ctl_q[2].mul && ctl_q[2].ew == EW_32) || ctl_q[2].fadd || ctl_q[2].fmul);
    gate_enable[GATE_WIDE4] = going_on[3] && ctl_q[3].add;
    gate_enable[GATE_SUM4] = going_on[3] && !ctl_q[3].add;
    gate_enable[GATE_WIDE5] = going_on[4] && ctl_q[4].add;
    gate_enable[GATE_FP5] = going_on[4] && !ctl_q[4].add;
    gate_enable[GATE_FP6] = going_on[5];
  end

  for (genvar g = 0; g < GATES; g++) begin : gen_gate
    valu_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable[g]),
      .test_enable(scan_en),
      .gated_clk(gated[g])
    );
  end

  // stage 1: one-hot operand selection
  logic [1:0]  select_byte;
  logic [3:0]  select_half;
  logic [7:0]  select_word;
  logic [7:0]  select_element;
  logic        mode_byte;
  logic        mode_half;
  logic        mode_word;

  assign mode_byte = start_ctl.mac || (start_ctl.mul && start_ew == EW_8);
  assign mode_half = start_ctl.mul && start_ew == EW_16;
  assign mode_word = start_ctl.mul && start_ew == EW_32;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      select_byte[i] = mode_byte && (start_high == 1'(i));
    end
    for (int i = 0; i < 4; i++) begin
      select_half[i] = mode_half && ({start_sub[0], start_high} == 2'(i));
    end
    for (int i = 0; i < 8; i++) begin
      select_word[i] = mode_word && ({start_sub[1:0], start_high} == 3'(i));
      select_element[i] = (start_ctl.fadd || start_ctl.fmul) && (start_sub == 3'(i));
    end
  end

  // FP32 hidden bits of every element
  logic [7:0] hidden_a;
  logic [7:0] hidden_b;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      hidden_a[k] = |opnd_a[32 * k + 23 +: 8];
      hidden_b[k] = |opnd_b[32 * k + 23 +: 8];
    end
  end

  // stage 1: per-cell operands
  logic [255:0] add_y;
  logic [7:0]   mul_a [16];
  logic [7:0]   mul_b [16];
  logic [15:0]  a_signed;
  logic [15:0]  b_signed;
  logic [15:0]  addend [16];

  assign add_y = start_ctl.sub ? ~opnd_b : opnd_b;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      mul_a[c] = 8'd0;
      mul_b[c] = 8'd0;
      for (int high = 0; high < 2; high++) begin
        mul_a[c] = mul_a[c] | ({8{select_byte[high]}} & opnd_a[16 * c + 8 * high +: 8]);
        mul_b[c] = mul_b[c] | ({8{select_byte[high]}} & opnd_b[16 * c + 8 * high +: 8]);
        for (int h = 0; h < 2; h++) begin
          mul_a[c] = mul_a[c] | ({8{select_half[2 * h + high]}} & opnd_a[32 * (4 * h + c / 4) + 16 * high + 8 * ((c % 4) / 2) +: 8]);
          mul_b[c] = mul_b[c] | ({8{select_half[2 * h + high]}} & opnd_b[32 * (4 * h + c / 4) + 16 * high + 8 * (c % 2) +: 8]);
        end
        for (int q = 0; q < 4; q++) begin
          mul_a[c] = mul_a[c] | ({8{select_word[2 * q + high]}} & opnd_a[64 * q + 32 * high + 8 * (c / 4) +: 8]);
          mul_b[c] = mul_b[c] | ({8{select_word[2 * q + high]}} & opnd_b[64 * q + 32 * high + 8 * (c % 4) +: 8]);
        end
      end
      // FP32 significands as a 3 x 3 grid in cells 0 to 8
      if (c < 9) begin
        for (int k = 0; k < 8; k++) begin
          if (c / 3 == 2) begin
            mul_a[c] = mul_a[c] | ({8{select_element[k]}} & {hidden_a[k], opnd_a[32 * k + 16 +: 7]});
          end else begin
            mul_a[c] = mul_a[c] | ({8{select_element[k]}} & opnd_a[32 * k + 8 * (c / 3) +: 8]);
          end
          if (c % 3 == 2) begin
            mul_b[c] = mul_b[c] | ({8{select_element[k]}} & {hidden_b[k], opnd_b[32 * k + 16 +: 7]});
          end else begin
            mul_b[c] = mul_b[c] | ({8{select_element[k]}} & opnd_b[32 * k + 8 * (c % 3) +: 8]);
          end
        end
      end

      a_signed[c] = start_signed && (mode_byte || (mode_half && (c % 4) >= 2) || (mode_word && (c / 4) == 3));
      b_signed[c] = start_signed && (mode_byte || (mode_half && (c % 2) == 1) || (mode_word && (c % 4) == 3));
      addend[c] = ({16{start_ctl.mac}} & opnd_d[16 * c +: 16]) | ({16{start_ctl.add}} & opnd_a[16 * c +: 16]);
    end
  end

  // stage 1: cell controls for stage 2
  logic        cell_chain_q;
  logic        cell_split_q;
  logic        cell_carry_pair_q;
  logic        cell_carry_odd_q;
  logic        cell_carry_hi_q;
  logic        cell_sat_q;
  logic        cell_sat_signed_q;
  logic        cell_sat_floor_q;
  logic [7:0]  sign_x1;
  logic [7:0]  sign_y1;

  always_ff @(posedge gated[GATE_CELL1]) begin
    cell_chain_q <= start_ctl.mac && start_chain;
    cell_split_q <= start_ctl.add && start_ew == EW_8;
    cell_carry_pair_q <= start_ctl.sub && start_ew != EW_64;
    cell_carry_odd_q <= start_ctl.sub && !start_ew[1];
    for (int e = 0; e < 8; e++) begin
      sign_x1[e] <= opnd_a[32 * e + 31];
      sign_y1[e] <= add_y[32 * e + 31];
    end
    cell_carry_hi_q <= start_ctl.sub && start_ew == EW_8;
    cell_sat_q <= (start_ctl.add && start_sat && !start_ew[1]) || start_ctl.mac;
    cell_sat_signed_q <= start_signed;
    cell_sat_floor_q <= start_ctl.sub;
  end

  // stages 1 and 2: the cells
  logic [255:0] cell_result;
  logic [15:0]  cell_carry;

  for (genvar c = 0; c < 16; c++) begin : gen_cell
    lane_cell u_cell (
      .clk_stage1(gated[GATE_CELL1]),
      .clk_stage2(gated[GATE_CELL2]),
      .mul_a(mul_a[c]),
      .mul_b(mul_b[c]),
      .a_signed(a_signed[c]),
      .b_signed(b_signed[c]),
      .add(start_ctl.add),
      .add_y(add_y[16 * c +: 16]),
      .addend(addend[c]),
      .chain(cell_chain_q),
      .split(cell_split_q),
      // A subtract carries in at every cell for 8 and 16 bits, and at the
      // lowest cell of each element for 32 and 64 bits.
      .carry_lo((c % 4 == 0) ? cell_sat_floor_q : (c % 2 == 0) ? cell_carry_pair_q : cell_carry_odd_q),
      .carry_hi(cell_carry_hi_q),
      .sat(cell_sat_q),
      .sat_signed(cell_sat_signed_q),
      .sat_floor(cell_sat_floor_q),
      .result(cell_result[16 * c +: 16]),
      .carry(cell_carry[c])
    );
  end

  // stage 1: FP32 unpack and swap by exponent
  logic [31:0] fp_a;
  logic [31:0] fp_b;

  always_comb begin
    fp_a = '0;
    fp_b = '0;
    for (int k = 0; k < 8; k++) begin
      fp_a = fp_a | ({32{select_element[k]}} & opnd_a[32 * k +: 32]);
      fp_b = fp_b | ({32{select_element[k]}} & opnd_b[32 * k +: 32]);
    end
  end

  logic [23:0] unpack_big;
  logic [23:0] unpack_small;
  logic [7:0]  unpack_shift;
  logic [7:0]  unpack_big_exp;
  logic        unpack_big_sign;
  logic        unpack_small_sign;
  logic        unpack_a_sign;
  logic        unpack_b_sign;
  logic [2:0]  unpack_a_class;
  logic [2:0]  unpack_b_class;

  lane_fp32_unpack u_unpack (
    .a(fp_a),
    .b(fp_b),
    .subtract(start_op == AOP_FSUB),
    .big_sig(unpack_big),
    .small_sig(unpack_small),
    .shift(unpack_shift),
    .big_exp(unpack_big_exp),
    .big_sign(unpack_big_sign),
    .small_sign(unpack_small_sign),
    .a_sign(unpack_a_sign),
    .b_sign(unpack_b_sign),
    .a_class(unpack_a_class),
    .b_class(unpack_b_class)
  );

  logic [23:0] fp1_big;
  logic [23:0] fp1_small;
  logic [7:0]  fp1_shift;
  logic [7:0]  fp1_big_exp;
  logic        fp1_big_sign;
  logic        fp1_small_sign;
  logic [7:0]  fp1_a_exp;
  logic [7:0]  fp1_b_exp;
  logic        fp1_a_sign;
  logic        fp1_b_sign;
  logic [2:0]  fp1_a_class;
  logic [2:0]  fp1_b_class;

  always_ff @(posedge gated[GATE_FP1]) begin
    fp1_big <= unpack_big;
    fp1_small <= unpack_small;
    fp1_shift <= unpack_shift;
    fp1_big_exp <= unpack_big_exp;
    fp1_big_sign <= unpack_big_sign;
    fp1_small_sign <= unpack_small_sign;
    fp1_a_exp <= fp_a[30:23];
    fp1_b_exp <= fp_b[30:23];
    fp1_a_sign <= unpack_a_sign;
    fp1_b_sign <= unpack_b_sign;
    fp1_a_class <= unpack_a_class;
    fp1_b_class <= unpack_b_class;
  end

  // stage 2: FP32 align and special values
  logic [23:0] align_big;
  logic [26:0] aligned;
  logic        align_eff_sub;
  fp_side_t    align_side;

  lane_fp32_align u_align (
    .multiply(ctl_q[1].fmul),
    .big_sig(fp1_big),
    .small_sig(fp1_small),
    .shift(fp1_shift),
    .big_exp(fp1_big_exp),
    .big_sign(fp1_big_sign),
    .small_sign(fp1_small_sign),
    .a_exp(fp1_a_exp),
    .b_exp(fp1_b_exp),
    .a_sign(fp1_a_sign),
    .b_sign(fp1_b_sign),
    .a_class(fp1_a_class),
    .b_class(fp1_b_class),
    .big_out(align_big),
    .aligned(aligned),
    .eff_sub(align_eff_sub),
    .sign(align_side.sign),
    .exponent(align_side.exponent),
    .nan(align_side.nan),
    .inf(align_side.inf),
    .zero(align_side.zero),
    .zero_sign(align_side.zero_sign)
  );

  logic [23:0] fp2_big;
  logic [26:0] fp2_aligned;
  logic        fp2_eff_sub;
  fp_side_t    fp2_side;
  logic [7:0]  sign_x2;
  logic [7:0]  sign_y2;

  always_ff @(posedge gated[GATE_FP2]) begin
    fp2_big <= align_big;
    fp2_aligned <= aligned;
    fp2_eff_sub <= align_eff_sub;
    fp2_side <= align_side;
  end

  always_ff @(posedge gated[GATE_CELL2]) begin
    sign_x2 <= sign_x1;
    sign_y2 <= sign_y1;
  end

  // stage 3: first carry step of wide adds, or the 16-bit products
  logic [15:0]  sign_x2_cells;
  logic [15:0]  sign_y2_cells;

  always_comb begin
    sign_x2_cells = '0;
    sign_y2_cells = '0;
    for (int e = 0; e < 8; e++) begin
      sign_x2_cells[2 * e + 1] = sign_x2[e];
      sign_y2_cells[2 * e + 1] = sign_y2[e];
    end
  end

  logic [255:0] carry3_data;
  logic [15:0]  carry3_pending;
  logic [15:0]  carry3_total;
  logic [127:0] half_products;

  lane_array_carry u_carry3 (
    .data_in(cell_result),
    .pending_in(cell_carry),
    .total_in(cell_carry),
    .sign_x(sign_x2_cells),
    .sign_y(sign_y2_cells),
    .quad(ctl_q[2].ew == EW_64),
    .sat(ctl_q[2].sat && ctl_q[2].ew == EW_32),
    .sat_signed(ctl_q[2].sgn),
    .sat_floor(ctl_q[2].sub),
    .data_out(carry3_data),
    .pending_out(carry3_pending),
    .total_out(carry3_total)
  );

  lane_array_mul16 u_mul16 (
    .products(cell_result),
    .signed_mode(ctl_q[2].sgn),
    .result(half_products)
  );

  // Only the top cell of an element needs its operand signs and its total
  // carry, and only the two cells in the middle of a 64-bit element still
  // have a carry to pass on. The other bits are not registered, because they
  // would be constant.
  logic [255:0] wide3;
  logic [3:0]   pending3_low;
  logic [3:0]   pending3_high;
  logic [3:0]   total3_top;
  logic [3:0]   sign_x3;
  logic [3:0]   sign_y3;

  always_ff @(posedge gated[GATE_WIDE3]) begin
    wide3 <= ctl_q[2].mul ? {half_products, half_products} : carry3_data;
    for (int e = 0; e < 4; e++) begin
      pending3_low[e] <= carry3_pending[4 * e + 1];
      pending3_high[e] <= carry3_pending[4 * e + 2];
      total3_top[e] <= carry3_total[4 * e + 3];
      sign_x3[e] <= sign_x2[2 * e + 1];
      sign_y3[e] <= sign_y2[2 * e + 1];
    end
  end

  // stage 3: product tree, or the FP32 add operands
  logic [63:0] tree_sum;
  logic [63:0] tree_carry;

  lane_array_tree u_tree (
    .products(cell_result),
    .signed_mode(ctl_q[2].sgn),
    .fp32(ctl_q[2].fmul),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  logic [63:0] pair3_sum;
  logic [63:0] pair3_carry;
  logic        pair3_carry_in;
  fp_side_t    fp3_side;

  always_ff @(posedge gated[GATE_TREE3]) begin
    if (ctl_q[2].fadd) begin
      pair3_sum <= {36'd0, 1'b0, fp2_big, 3'd0};
      pair3_carry <= fp2_eff_sub ? ~{37'd0, fp2_aligned} : {37'd0, fp2_aligned};
      pair3_carry_in <= fp2_eff_sub;
    end else begin
      pair3_sum <= tree_sum;
      pair3_carry <= tree_carry;
      pair3_carry_in <= 1'b0;
    end
    fp3_side <= fp2_side;
  end

  // stage 4: second carry step, and the wide adder
  logic [15:0]  pending3;
  logic [15:0]  total3;
  logic [15:0]  sign_x3_cells;
  logic [15:0]  sign_y3_cells;

  always_comb begin
    pending3 = '0;
    total3 = '0;
    sign_x3_cells = '0;
    sign_y3_cells = '0;
    for (int e = 0; e < 4; e++) begin
      pending3[4 * e + 1] = pending3_low[e];
      pending3[4 * e + 2] = pending3_high[e];
      total3[4 * e + 3] = total3_top[e];
      sign_x3_cells[4 * e + 3] = sign_x3[e];
      sign_y3_cells[4 * e + 3] = sign_y3[e];
    end
  end

  logic [255:0] carry4_data;
  logic [15:0]  carry4_pending;
  logic [15:0]  carry4_total;

  lane_array_carry u_carry4 (
    .data_in(wide3),
    .pending_in(pending3),
    .total_in(total3),
    .sign_x(sign_x3_cells),
    .sign_y(sign_y3_cells),
    .quad(1'b1),
    .sat(1'b0),
    .sat_signed(ctl_q[3].sgn),
    .sat_floor(ctl_q[3].sub),
    .data_out(carry4_data),
    .pending_out(carry4_pending),
    .total_out(carry4_total)
  );

  logic [255:0] wide4;
  logic [3:0]   pending4_high;
  logic [3:0]   total4_top;
  logic [3:0]   sign_x4;
  logic [3:0]   sign_y4;

  always_ff @(posedge gated[GATE_WIDE4]) begin
    wide4 <= carry4_data;
    for (int e = 0; e < 4; e++) begin
      pending4_high[e] <= carry4_pending[4 * e + 2];
      total4_top[e] <= carry4_total[4 * e + 3];
    end
    sign_x4 <= sign_x3;
    sign_y4 <= sign_y3;
  end

  logic [63:0] sum4;
  fp_side_t    fp4_side;

  always_ff @(posedge gated[GATE_SUM4]) begin
    sum4 <= pair3_sum + pair3_carry + {63'd0, pair3_carry_in};
    fp4_side <= fp3_side;
  end

  // stage 5: last carry step, and FP32 normalize
  logic [15:0]  pending4;
  logic [15:0]  total4;
  logic [15:0]  sign_x4_cells;
  logic [15:0]  sign_y4_cells;

  always_comb begin
    pending4 = '0;
    total4 = '0;
    sign_x4_cells = '0;
    sign_y4_cells = '0;
    for (int e = 0; e < 4; e++) begin
      pending4[4 * e + 2] = pending4_high[e];
      total4[4 * e + 3] = total4_top[e];
      sign_x4_cells[4 * e + 3] = sign_x4[e];
      sign_y4_cells[4 * e + 3] = sign_y4[e];
    end
  end

  logic [255:0] carry5_data;

  lane_array_carry u_carry5 (
    .data_in(wide4),
    .pending_in(pending4),
    .total_in(total4),
    .sign_x(sign_x4_cells),
    .sign_y(sign_y4_cells),
    .quad(1'b1),
    .sat(ctl_q[4].sat),
    .sat_signed(ctl_q[4].sgn),
    .sat_floor(ctl_q[4].sub),
    .data_out(carry5_data),
    .pending_out(),
    .total_out()
  );

  logic [255:0] wide5;

  always_ff @(posedge gated[GATE_WIDE5]) begin
    wide5 <= carry5_data;
  end

  logic [23:0] norm_sig;
  logic        norm_guard;
  logic        norm_sticky;
  logic [9:0]  norm_exponent;
  logic        norm_sum_zero;

  lane_fp32_normalize u_normalize (
    .value(sum4[47:0]),
    .multiply(ctl_q[4].fmul),
    .exponent(fp4_side.exponent),
    .sig(norm_sig),
    .guard(norm_guard),
    .sticky(norm_sticky),
    .exponent_out(norm_exponent),
    .sum_zero(norm_sum_zero)
  );

  logic [23:0] fp5_sig;
  logic        fp5_guard;
  logic        fp5_sticky;
  logic [9:0]  fp5_exponent;
  logic        fp5_sign;
  logic        fp5_zero;
  logic        fp5_nan;
  logic        fp5_inf;

  always_ff @(posedge gated[GATE_FP5]) begin
    fp5_sig <= norm_sig;
    fp5_guard <= norm_guard;
    fp5_sticky <= norm_sticky;
    fp5_exponent <= norm_exponent;
    fp5_nan <= fp4_side.nan;
    fp5_inf <= fp4_side.inf;
    if (ctl_q[4].fadd && norm_sum_zero) begin
      fp5_zero <= 1'b1;
      fp5_sign <= fp4_side.zero_sign;
    end else begin
      fp5_zero <= fp4_side.zero;
      fp5_sign <= fp4_side.sign;
    end
  end

  // stage 6: FP32 round and pack
  logic [31:0] rounded;

  lane_fp32_round u_round (
    .sign(fp5_sign),
    .exponent(fp5_exponent),
    .sig(fp5_sig),
    .guard(fp5_guard),
    .sticky(fp5_sticky),
    .zero(fp5_zero),
    .nan(fp5_nan),
    .inf(fp5_inf),
    .result(rounded)
  );

  logic [31:0] fp6_result;

  always_ff @(posedge gated[GATE_FP6]) begin
    fp6_result <= rounded;
  end

  // result selection among the last registers of each class
  logic [6:2] finish;

  always_comb begin
    for (int k = 2; k <= 6; k++) begin
      finish[k] = final_q[k];
    end
  end

  assign res_valid = |finish;

  always_comb begin
    res_reg = '0;
    res_cq = '0;
    res_wen = '0;
    for (int k = 2; k <= 6; k++) begin
      res_reg = res_reg | ({8{finish[k]}} & ctl_q[k].dest);
      res_cq = res_cq | ({5{finish[k]}} & ctl_q[k].cq);
      res_wen = res_wen | ({8{finish[k]}} & ctl_q[k].wen);
    end
    res_data = ({256{finish[2]}} & cell_result)
             | ({256{finish[3]}} & wide3)
             | ({256{finish[4]}} & {4{sum4}})
             | ({256{finish[5]}} & wide5)
             | ({256{finish[6]}} & {8{fp6_result}});
  end

endmodule
