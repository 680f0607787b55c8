//------------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTED and CHAIN_CLOCK from the netlist
  `include "scan_chains.svh"

  localparam int         MARKER_BITS  = 8;
  localparam logic [7:0] MARKER       = 8'b1110_1000;
  localparam int         EXTRA_BITS   = 16;
  localparam int         RESET_CYCLES = 20;

  //============================================================================
  // Clocks and mode
  //============================================================================
  logic clk     = 1'b0;
  logic clk_ref = 1'b0;

  always #2.5 clk = ~clk;
  always #5.0 clk_ref = ~clk_ref;

  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic              reset_n   = 1'b0;
  logic              shifting  = 1'b0;
  logic [CHAINS-1:0] scan_in   = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] chain_clock;

  // DUT instance and the root clock of each chain
  `include "scan_dut.svh"

  //============================================================================
  // Pattern
  //============================================================================
  // A marker, then 0011 repeated; the marker breaks the pattern's period, so
  // that a chain of another length cannot match it.
  function automatic int pattern_length(int chain);
    return CHAIN_LENGTH[chain] + EXTRA_BITS;
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    if (index >= pattern_length(chain)) begin
      return 1'bx;
    end
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - index];
    end
    return logic'(((index - MARKER_BITS) >> 1) & 1);
  endfunction

  function automatic logic expected_bit(int chain, int index);
    return pattern_bit(chain, index) ^ CHAIN_INVERTED[chain];
  endfunction

  //============================================================================
  // Shift and capture
  //============================================================================
  // scan_out is read at each rising edge of the chain's own root clock, before
  // the flops update, and the next input bit is set after the edge.
  logic samples [CHAINS][$];
  int   edges   [CHAINS];
  bit   done    [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    always @(posedge chain_clock[chain]) begin
      if (shifting && !done[chain]) begin
        samples[chain].push_back(scan_out[chain]);
        edges[chain]++;
        scan_in[chain] <= pattern_bit(chain, edges[chain]);
        if (edges[chain] == CHAIN_LENGTH[chain] + pattern_length(chain)) begin
          done[chain] = 1'b1;
        end
      end
    end
  end

  //============================================================================
  // Checks
  //============================================================================
  // First edge from which the whole pattern comes out, or -1
  function automatic int arrival(int chain);
    int count = samples[chain].size();
    int length = pattern_length(chain);
    for (int start = 0; start + length <= count; start++) begin
      bit matched = 1'b1;
      for (int index = 0; index < length && matched; index++) begin
        matched = samples[chain][start + index] === expected_bit(chain, index);
      end
      if (matched) begin
        return start;
      end
    end
    return -1;
  endfunction

  function automatic bit check_chain(int chain);
    int length     = CHAIN_LENGTH[chain];
    int unknown    = 0;
    int mismatches = 0;
    int first_bad  = -1;
    int arrived;
    bit pass;

    for (int index = 0; index < pattern_length(chain); index++) begin
      logic sample;
      if (length + index >= samples[chain].size()) begin
        unknown++;
        continue;
      end
      sample = samples[chain][length + index];
      if ($isunknown(sample)) begin
        unknown++;
      end else if (sample !== expected_bit(chain, index)) begin
        mismatches++;
      end
      if (sample !== expected_bit(chain, index) && first_bad < 0) begin
        first_bad = length + index;
      end
    end
    arrived = arrival(chain);
    pass = done[chain] && arrived == length && unknown == 0 && mismatches == 0;

    $display("CHAIN %0d clock %s length %0d inverted %0d edges %0d arrival %0d unknown %0d mismatches %0d %s",
             chain, CHAIN_CLOCK[chain], length, CHAIN_INVERTED[chain], edges[chain], arrived,
             unknown, mismatches, pass ? "PASS" : "FAIL");
    if (!pass && first_bad >= 0) begin
      $display("CHAIN %0d first wrong bit at edge %0d: %b, expected %b", chain, first_bad,
               samples[chain][first_bad], expected_bit(chain, first_bad - length));
    end
    if (!done[chain]) begin
      $display("CHAIN %0d shifted %0d of %0d edges before the time limit", chain, edges[chain],
               length + pattern_length(chain));
    end
    return pass;
  endfunction

  //============================================================================
  // Sequence
  //============================================================================
  // A functional reset comes first, so that the clock divider, which has no
  // reset of its own, is stopped and restarted from a known state. The chains
  // then shift from whatever the reset left in them.
  initial begin
    int  longest;
    bit  all_pass;
    bit  all_done;
    time limit;

    sensor_stimulus_pkg::alarm       = 1'b0;
    sensor_stimulus_pkg::temperature = '0;
    sensor_stimulus_pkg::droop       = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    reset_n   = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    shifting = 1'b1;

    // The slowest chain clock has a 10 ns period
    limit = $time + (2 * longest + EXTRA_BITS + 64) * 10ns;
    do begin
      @(negedge clk);
      all_done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        all_done &= done[chain];
      end
    end while (!all_done && $time < limit);

    all_pass = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      all_pass &= check_chain(chain);
    end
    if (all_pass) begin
      $display("SCAN SHIFT PASS chains=%0d", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
