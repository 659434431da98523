// Scan shift through every chain of a stitched netlist at once
`timescale 1ns/1ps
module scan_shift_tb;
// VALU_TOP picks the top, else the lane
`ifdef VALU_TOP
  localparam int Chains = 18;
`else
  localparam int Chains = 8;
`endif
  localparam int MaxCycles = 4096;
  localparam int Extra = 256;
  localparam int Spread = 16;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // both ports carry the 100 MHz scan clock in shift mode
  always #5 core_clk = ~core_clk;
  always #5 mem_clk = ~mem_clk;

`ifdef VALU_TOP
  valu_top dut (
    .core_clk(core_clk),
    .mem_clk(mem_clk),
    .core_rst_n(1'b1),
    .mem_rst_n(1'b1),
    .op_valid(1'b0),
    .op_data(64'd0),
    .red_ready(1'b0),
    .ld_valid(1'b0),
    .ld_data(512'd0),
    .st_ready(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  valu_lane dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .iss_rd_en('0),
    .iss_rd_reg_a('0),
    .iss_rd_reg_b('0),
    .iss_rd_reg_d('0),
    .iss_fire('0),
    .iss_op('0),
    .iss_high('0),
    .iss_ew('0),
    .iss_signed('0),
    .iss_sat('0),
    .iss_redkind('0),
    .iss_chain('0),
    .iss_sub('0),
    .iss_wr_reg('0),
    .iss_cq('0),
    .iss_st_valid(1'b0),
    .iss_st_reg('0),
    .ldw_valid(1'b0),
    .ldw_reg('0),
    .ldw_half(1'b0),
    .ldw_cq('0),
    .ldw_data('0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [Chains];
  int inversions [Chains];
  bit listed [Chains];
  bit pattern [Chains][MaxCycles];
  logic seen [Chains][MaxCycles];

  // chain table
  task automatic read_chains(string path);
    int file;
    int chain;
    int flops;
    int inverting;
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d", chain, flops, inverting) != 3)
        continue;
      if (chain < 0 || chain >= Chains || listed[chain] || flops < 1)
        $fatal(1, "scan_shift: unexpected line in %s: %s", path, line);
      listed[chain] = 1'b1;
      length[chain] = flops;
      inversions[chain] = inverting;
    end
    $fclose(file);
    foreach (listed[c])
      if (!listed[c])
        $fatal(1, "scan_shift: chain %0d is missing from %s", c, path);
  endtask

  initial begin
    string path;
    int cycles;
    int failed;
    int seed;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: give +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains(path);

    cycles = 0;
    foreach (length[c])
      if (length[c] + Extra > cycles)
        cycles = length[c] + Extra;
    if (cycles > MaxCycles)
      $fatal(1, "scan_shift: a chain of %0d flops is longer than the bench allows", cycles - Extra);

    // Each bit flips with a chance of one in Spread. Every flip still shows
    // a wrong length, and the netlist toggles far less than with white noise,
    // which keeps the top's run to minutes.
    void'($urandom(seed));
    foreach (pattern[c]) begin
      pattern[c][0] = $urandom_range(0, 1);
      for (int t = 1; t < MaxCycles; t++)
        pattern[c][t] = pattern[c][t - 1] ^ ($urandom_range(0, Spread - 1) == 0);
    end

    // shift
    for (int t = 0; t < cycles; t++) begin
      foreach (scan_in[c])
        scan_in[c] = pattern[c][t];
      @(posedge core_clk);
      @(negedge core_clk);
      foreach (scan_out[c])
        seen[c][t] = scan_out[c];
    end

    // The bit that entered before clock edge t leaves after edge t + length - 1.
    failed = 0;
    foreach (length[c]) begin
      int wrong;
      int unknown;
      int first;
      int changes;
      bit flip;

      wrong = 0;
      unknown = 0;
      first = -1;
      changes = 0;
      flip = inversions[c] % 2;
      for (int t = length[c] - 1; t < cycles; t++) begin
        logic expected;

        expected = pattern[c][t - length[c] + 1] ^ flip;
        if (t >= length[c] && pattern[c][t - length[c] + 1] != pattern[c][t - length[c]])
          changes++;
        if (seen[c][t] !== expected) begin
          if (first < 0)
            first = t;
          if ($isunknown(seen[c][t]))
            unknown++;
          else
            wrong++;
        end
      end
      if (changes < 4) begin
        failed++;
        $display("FAIL chain %0d: the bits out of it change only %0d times, too few to judge its length",
                 c, changes);
      end else if (wrong == 0 && unknown == 0) begin
        $display("PASS chain %0d: %0d flops, %0d inversions, %0d bits with %0d changes out as shifted in",
                 c, length[c], inversions[c], cycles - length[c] + 1, changes);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong and %0d unknown, first at edge %0d",
                 c, length[c], inversions[c], wrong, cycles - length[c] + 1, unknown, first);
      end
    end

    $display("scan_shift: %0d passed, %0d failed", Chains - failed, failed);
    if (failed > 0)
      $error("scan_shift: %0d chains failed", failed);
    $finish;
  end
endmodule
