// We reduce the slice in array 0's slot A to one 64-bit partial in four
// cycles. The first cycle picks the byte or halfword minimum or maximum inside
// each 32-bit field, adds halfwords and adds bytes in pairs. The second cycle
// finishes every 64-bit group: four byte pair sums, two 32-bit sums or a
// 32-bit pick. The two 64-bit levels follow, one a cycle, and a level narrower
// than the element width passes its fields through.
module lane_reduce
  import valu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] opnd_a,
  input  logic         reduce_next,
  input  logic [1:0]   reduce_next_ew,
  input  logic         reduce_next_signed,
  input  logic [1:0]   reduce_next_kind,
  output logic         rdp_valid,
  output logic [63:0]  rdp_data
);

  // start registers
  // The reduction keeps its own decoded copy of the start fields, one per
  // 32-bit field, so that the first level sees no decode and a small load.
  logic       start_reduce;
  logic [7:0] field_signed;
  logic [7:0] field_max;
  logic [7:0] field_byte_pick;
  logic [7:0] field_byte_sum;
  logic [7:0] field_half_pick;
  logic [7:0] field_half_sum;
  logic [7:0] field_pass;
  logic       start_signed;
  logic       start_min;
  logic       start_max;
  logic       start_byte_sum;
  logic       start_wide_sum;
  logic       start_pick;
  logic       start_pass;
  logic       next_pick;
  logic       start_clk;

  assign next_pick = reduce_next_kind == RED_MIN || reduce_next_kind == RED_MAX;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_reduce <= 1'b0;
    else
      start_reduce <= reduce_next;
  end

  valu_clock_gate u_gate_0 (
    .clk(clk),
    .enable(reduce_next),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    field_signed <= {8{reduce_next_signed}};
    field_max <= {8{reduce_next_kind == RED_MAX}};
    field_byte_pick <= {8{reduce_next_ew == EW_8 && next_pick}};
    field_byte_sum <= {8{reduce_next_ew == EW_8 && !next_pick}};
    field_half_pick <= {8{reduce_next_ew == EW_16 && next_pick}};
    field_half_sum <= {8{reduce_next_ew == EW_16 && !next_pick}};
    field_pass <= {8{reduce_next_ew == EW_32 || reduce_next_ew == EW_64}};
    start_signed <= reduce_next_signed;
    start_min <= reduce_next_kind == RED_MIN;
    start_max <= reduce_next_kind == RED_MAX;
    start_byte_sum <= reduce_next_ew == EW_8 && !next_pick;
    start_wide_sum <= (reduce_next_ew == EW_16 || reduce_next_ew == EW_32) && !next_pick;
    start_pick <= reduce_next_ew != EW_64 && next_pick;
    start_pass <= reduce_next_ew == EW_64;
  end

  // bytes and halfwords inside each 32-bit field
  // Compares run unsigned on keys with the sign bit inverted for signed
  // elements, which orders them as two's complement numbers.
  logic [255:0] first_fields;

  for (genvar f = 0; f < 8; f++) begin : gen_field
    logic [3:0][7:0]  byte_key;
    logic [3:0][9:0]  byte_wide;
    logic [1:0][15:0] half_key;
    logic [1:0][9:0]  pair_sum;
    logic [1:0][17:0] half_wide;
    logic [17:0]      half_sum;
    logic [3:0][3:0]  byte_at_most;
    logic [3:0]       byte_wins;
    logic [7:0]       byte_choice;
    logic             half_high_above;
    logic [15:0]      half_choice;

    for (genvar k = 0; k < 4; k++) begin : gen_byte
      logic [7:0] element;

      assign element = opnd_a[32*f+8*k +: 8];
      assign byte_key[k] = {element[7] ^ field_signed[f], element[6:0]};
      assign byte_wide[k] = {{2{field_signed[f] & element[7]}}, element};
    end

    for (genvar k = 0; k < 2; k++) begin : gen_half
      logic [15:0] element;

      assign element = opnd_a[32*f+16*k +: 16];
      assign half_key[k] = {element[15] ^ field_signed[f], element[14:0]};
      assign half_wide[k] = {{2{field_signed[f] & element[15]}}, element};
      assign pair_sum[k] = byte_wide[2*k] + byte_wide[2*k+1];
    end

    // Every pair of bytes is compared at once. The winner is the first
    // minimum or the last maximum, so exactly one byte is picked.
    for (genvar i = 0; i < 4; i++) begin : gen_row
      for (genvar j = 0; j < 4; j++) begin : gen_column
        if (i < j) begin : gen_compare
          assign byte_at_most[i][j] = byte_key[i] <= byte_key[j];
        end else begin : gen_unused
          assign byte_at_most[i][j] = 1'b0;
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        byte_wins[i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j > i)
            byte_wins[i] = byte_wins[i] & (field_max[f] ^ byte_at_most[i][j]);
          else if (j < i)
            byte_wins[i] = byte_wins[i] & ~(field_max[f] ^ byte_at_most[j][i]);
        end
      end
      byte_choice = '0;
      for (int i = 0; i < 4; i++) begin
        byte_choice = byte_choice | ({8{byte_wins[i]}} & opnd_a[32*f+8*i +: 8]);
      end
    end

    assign half_sum = half_wide[0] + half_wide[1];
    assign half_high_above = half_key[0] < half_key[1];
    assign half_choice = (field_max[f] == half_high_above) ? opnd_a[32*f+16 +: 16] : opnd_a[32*f +: 16];

    // The two byte pair sums of a field leave in its two halves.
    assign first_fields[32*f +: 32] = ({32{field_byte_pick[f]}} & {{24{field_signed[f] & byte_choice[7]}}, byte_choice})
                                    | ({32{field_byte_sum[f]}} & {{6{pair_sum[1][9]}}, pair_sum[1], {6{pair_sum[0][9]}}, pair_sum[0]})
                                    | ({32{field_half_pick[f]}} & {{16{field_signed[f] & half_choice[15]}}, half_choice})
                                    | ({32{field_half_sum[f]}} & {{14{half_sum[17]}}, half_sum})
                                    | ({32{field_pass[f]}} & opnd_a[32*f +: 32]);
  end

  // first register stage
  logic         valid_q1;
  logic         signed_q1;
  logic         min_q1;
  logic         max_q1;
  logic         byte_sum_q1;
  logic         wide_sum_q1;
  logic         pick_q1;
  logic         pass_q1;
  logic [255:0] fields_q1;
  logic         fields_q1_clk;

  valu_clock_gate u_gate_1 (
    .clk(clk),
    .enable(start_reduce),
    .test_enable(scan_en),
    .gated_clk(fields_q1_clk)
  );

  always_ff @(posedge fields_q1_clk) begin
    fields_q1 <= first_fields;
    signed_q1 <= start_signed;
    min_q1 <= start_min;
    max_q1 <= start_max;
    byte_sum_q1 <= start_byte_sum;
    wide_sum_q1 <= start_wide_sum;
    pick_q1 <= start_pick;
    pass_q1 <= start_pass;
  end

  // 64-bit groups
  logic [255:0] level_32_out;

  for (genvar i = 0; i < 4; i++) begin : gen_pair_32
    logic [3:0][11:0] pair_wide;
    logic [11:0]      pair_total;
    logic [31:0]      low;
    logic [31:0]      high;
    logic [32:0]      low_wide;
    logic [32:0]      high_wide;
    logic [32:0]      sum;
    logic             high_above;
    logic             take_high;
    logic [31:0]      chosen;

    for (genvar k = 0; k < 4; k++) begin : gen_pair
      assign pair_wide[k] = {{2{fields_q1[64*i+16*k+9]}}, fields_q1[64*i+16*k +: 10]};
    end

    assign pair_total = pair_wide[0] + pair_wide[1] + pair_wide[2] + pair_wide[3];
    assign low = fields_q1[64*i +: 32];
    assign high = fields_q1[64*i+32 +: 32];
    assign low_wide = {signed_q1 & low[31], low};
    assign high_wide = {signed_q1 & high[31], high};
    assign sum = low_wide + high_wide;
    assign high_above = $signed(low_wide) < $signed(high_wide);
    assign take_high = max_q1 ? high_above : ~high_above;
    assign chosen = take_high ? high : low;

    assign level_32_out[64*i +: 64] = ({64{byte_sum_q1}} & {{52{pair_total[11]}}, pair_total})
                                    | ({64{wide_sum_q1}} & {{31{signed_q1 & sum[32]}}, sum})
                                    | ({64{pick_q1}} & {{32{signed_q1 & chosen[31]}}, chosen})
                                    | ({64{pass_q1}} & {high, low});
  end

  // second register stage
  logic         valid_q2;
  logic         signed_q2;
  logic         min_q2;
  logic         max_q2;
  logic [255:0] fields_q2;
  logic         fields_q2_clk;

  valu_clock_gate u_gate_2 (
    .clk(clk),
    .enable(valid_q1),
    .test_enable(scan_en),
    .gated_clk(fields_q2_clk)
  );

  always_ff @(posedge fields_q2_clk) begin
    fields_q2 <= level_32_out;
    signed_q2 <= signed_q1;
    min_q2 <= min_q1;
    max_q2 <= max_q1;
  end

  // 64-bit levels
  logic [127:0] level_64_out;

  for (genvar i = 0; i < 2; i++) begin : gen_pair_64
    logic [63:0] low;
    logic [63:0] high;
    logic        high_above;
    logic        take_high;

    assign low = fields_q2[128*i +: 64];
    assign high = fields_q2[128*i+64 +: 64];
    assign high_above = $signed({signed_q2 & low[63], low}) < $signed({signed_q2 & high[63], high});
    assign take_high = max_q2 ? high_above : ~high_above;

    always_comb begin
      if (min_q2 || max_q2)
        level_64_out[64*i +: 64] = take_high ? high : low;
      else
        level_64_out[64*i +: 64] = low + high;
    end
  end

  // third register stage
  logic         valid_q3;
  logic         signed_q3;
  logic         min_q3;
  logic         max_q3;
  logic [127:0] fields_q3;
  logic         fields_q3_clk;

  valu_clock_gate u_gate_3 (
    .clk(clk),
    .enable(valid_q2),
    .test_enable(scan_en),
    .gated_clk(fields_q3_clk)
  );

  always_ff @(posedge fields_q3_clk) begin
    fields_q3 <= level_64_out;
    signed_q3 <= signed_q2;
    min_q3 <= min_q2;
    max_q3 <= max_q2;
  end

  // last level
  logic [63:0] final_low;
  logic [63:0] final_high;
  logic        final_high_above;
  logic        final_take_high;
  logic [63:0] final_value;
  logic        rdp_clk;

  assign final_low = fields_q3[63:0];
  assign final_high = fields_q3[127:64];
  assign final_high_above = $signed({signed_q3 & final_low[63], final_low}) < $signed({signed_q3 & final_high[63], final_high});
  assign final_take_high = max_q3 ? final_high_above : ~final_high_above;

  always_comb begin
    if (min_q3 || max_q3)
      final_value = final_take_high ? final_high : final_low;
    else
      final_value = final_low + final_high;
  end

  valu_clock_gate u_gate_4 (
    .clk(clk),
    .enable(valid_q3),
    .test_enable(scan_en),
    .gated_clk(rdp_clk)
  );

  always_ff @(posedge rdp_clk)
    rdp_data <= final_value;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
      valid_q3 <= 1'b0;
      rdp_valid <= 1'b0;
    end else begin
      valid_q1 <= start_reduce;
      valid_q2 <= valid_q1;
      valid_q3 <= valid_q2;
      rdp_valid <= valid_q3;
    end
  end

endmodule
