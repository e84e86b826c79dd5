// Scan shift testbench
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP glu
`endif
`ifndef SCAN_WIDTH
`define SCAN_WIDTH 23
`endif

module glu_scan_tb;

  localparam int  CHAINS        = `SCAN_WIDTH;
  localparam real HALF_NS       = 5.0;
  localparam int  MARGIN        = 16;
  localparam int  REPORT_CYCLES = 1000;
  localparam int  SHOWN_ERRORS  = 5;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Hold shift mode with the resets released and other inputs open
`ifdef SCAN_FABRIC
  `SCAN_TOP dut (
    .clk        (clock),
    .hclk       (clock),
    .rst_n      (1'b1),
    .ahb_reset_n(1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk      (clock),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Run the shift clock at 100 MHz
  initial begin
    clock = 1'b0;
    forever #(HALF_NS) clock = ~clock;
  end

  int length    [CHAINS];
  bit inverting [CHAINS];
  bit stimulus  [CHAINS][];
  int found     [CHAINS];
  logic background [CHAINS];
  int checked   [CHAINS];
  int mismatches[CHAINS];
  int unknown   [CHAINS];

  // Read the chain lengths and inversions from the trace
  task automatic read_expectations();
    string path;
    int    file;
    int    index;
    int    count;
    int    flops;
    int    invert;
    bit    seen [CHAINS];

    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +expect= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, invert) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || flops < 0) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", index, path);
      end
      seen[index]      = 1'b1;
      length[index]    = flops;
      inverting[index] = invert[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "SCAN FAIL: %s gives %0d of %0d chains", path, count, CHAINS);
    end
  endtask

  // Build each chain's stream: zeros, a walking one, a pseudo-random run and a tail
  // The zeros fill every chain before the one enters, so the one's exit gives the length.
  int longest;
  int one_cycle;
  int walk_end;
  int random_end;
  int total;

  task automatic build_streams();
    logic [31:0] lfsr;

    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    one_cycle  = longest + MARGIN;
    walk_end   = one_cycle + longest + MARGIN;
    random_end = walk_end + 2 * longest + 4 * MARGIN;
    total      = random_end + longest + MARGIN;

    foreach (stimulus[chain]) begin
      stimulus[chain] = new[total];
      lfsr = 32'hACE1_2467 ^ (chain * 32'h9E37_79B9);
      if (lfsr == 0) begin
        lfsr = 32'h1;
      end
      for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < walk_end) begin
          stimulus[chain][cycle] = (cycle == one_cycle);
        end
        else if (cycle < random_end) begin
          lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h0040_0007 : 32'h0);
          stimulus[chain][cycle] = lfsr[0] ^ lfsr[13];
        end
        else begin
          stimulus[chain][cycle] = cycle[1] ^ cycle[0];
        end
      end
    end
  endtask

  // Check one output bit against the bit shifted in length cycles before
  task automatic check_bit(input int chain, input int cycle);
    logic seen_bit;
    logic expected;

    seen_bit = scan_out[chain];

    // Measure the length from the walking one
    if (cycle == one_cycle) begin
      background[chain] = seen_bit;
    end
    else if (cycle > one_cycle && cycle <= walk_end && found[chain] < 0
             && !$isunknown(seen_bit) && !$isunknown(background[chain]) && seen_bit != background[chain]) begin
      found[chain] = cycle - one_cycle;
    end

    // Skip the checks of a chain without a length, which fails below
    if (length[chain] == 0 || cycle < length[chain]) begin
      return;
    end
    expected = stimulus[chain][cycle - length[chain]] ^ inverting[chain];
    checked[chain]++;
    if ($isunknown(seen_bit)) begin
      unknown[chain]++;
      if (unknown[chain] + mismatches[chain] <= SHOWN_ERRORS) begin
        $display("scan: chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, seen_bit, expected);
      end
    end
    else if (seen_bit != expected) begin
      mismatches[chain]++;
      if (unknown[chain] + mismatches[chain] <= SHOWN_ERRORS) begin
        $display("scan: chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, seen_bit, expected);
      end
    end
  endtask

  // Shift, checking every scan output before each rising edge
  int failed_chains;
  int bits_checked;
  int bits_wrong;

  initial begin
    read_expectations();
    build_streams();
    foreach (found[chain]) begin
      found[chain]      = -1;
      background[chain] = 1'bx;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
    end
    $display("scan: %0d chains of %0d flops at most, %0d shift cycles", CHAINS, longest, total);

    for (int cycle = 0; cycle < total; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, cycle);
        scan_in[chain] = stimulus[chain][cycle];
      end
      if (cycle > 0 && cycle % REPORT_CYCLES == 0) begin
        bits_checked = 0;
        bits_wrong   = 0;
        foreach (checked[chain]) begin
          bits_checked += checked[chain];
          bits_wrong   += mismatches[chain] + unknown[chain];
        end
        $display("scan: cycle %0d of %0d, %0d bits checked, %0d wrong or unknown", cycle, total, bits_checked, bits_wrong);
      end
    end

    // Judge each chain
    failed_chains = 0;
    bits_checked  = 0;
    foreach (length[chain]) begin
      automatic bit pass = length[chain] > 0 && found[chain] == length[chain] && background[chain] === inverting[chain]
                           && mismatches[chain] == 0 && unknown[chain] == 0
                           && checked[chain] == total - length[chain];
      bits_checked += checked[chain];
      failed_chains += !pass;
      $display("%s chain %0d: length %s found, %0d expected, %s (%s expected), %0d bits checked, %0d mismatches, %0d unknown",
               pass ? "PASS" : "FAIL", chain, found[chain] < 0 ? "none" : $sformatf("%0d", found[chain]), length[chain],
               background[chain] === 1'b1 ? "inverting" : background[chain] === 1'b0 ? "not inverting" : "unknown",
               inverting[chain] ? "inverting" : "not inverting",
               checked[chain], mismatches[chain], unknown[chain]);
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits checked", CHAINS, bits_checked);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains failed, %0d bits checked", failed_chains, CHAINS, bits_checked);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
