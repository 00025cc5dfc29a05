// Scan shift through every chain of the netlist, in shift mode with both clocks running
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real FABRIC_OFFSET_NS = 3.0;
  localparam int SCAN_CHAINS = 32;
  localparam int FABRIC_CHAIN = 31;
  localparam int CHAIN_FLOPS = 1000;
  localparam int LEAD = 16;
  localparam int NUMBER_BITS = 6;
  localparam int PATTERN_BITS = 1 + NUMBER_BITS + 32;
  localparam int CYCLES = 1200;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;

  // Idle functional inputs
  logic [3:0] in_valid = '0;
  logic [31:0] in_node = '0;
  logic [255:0] in_record = '0;
  logic [3:0] lane_ready = '1;
  logic cpl_valid = 0;
  logic [7:0] cpl_group = '0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 0;
  logic ahb_hready = 1;
  logic [31:0] ahb_hwdata = '0;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [SCAN_CHAINS-1:0] scan_in;

  logic [3:0] in_ready;
  logic [3:0] lane_valid;
  logic [255:0] lane_record;
  logic [31:0] lane_node;
  logic [31:0] lane_group;
  logic [3:0] lane_last;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  wgc dut (.*);

  always #(SHIFT_PERIOD_NS / 2) core_clk = !core_clk;
  initial begin
    #(FABRIC_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  // Shift-in sequence of a chain: zeros, a marker one, the chain number and 0011 eight times.
  // Each chain starts its marker one cycle after the previous chain, so a swapped or shorted
  // chain shows a wrong number or a wrong length.
  function automatic logic pattern_bit(int chain, int cycle);
    int offset = cycle - (LEAD + chain);
    if (offset < 0 || offset >= PATTERN_BITS) return 1'b0;
    if (offset == 0) return 1'b1;
    if (offset <= NUMBER_BITS) return chain[NUMBER_BITS - offset];
    return ((offset - 1 - NUMBER_BITS) % 4) >= 2;
  endfunction

  // Sampling and driving
  // Both happen at the falling edge, half a period away from the shift edge. Sample k is
  // taken after rising edge k, and the bit driven then is shifted in at edge k + 1.
  logic samples [SCAN_CHAINS][CYCLES];
  int core_edges = 0;
  int fabric_edges = 0;

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
  end

  always @(negedge core_clk) begin
    if (core_edges < CYCLES) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (chain != FABRIC_CHAIN) samples[chain][core_edges] = scan_out[chain];
      end
      core_edges++;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (chain != FABRIC_CHAIN) scan_in[chain] = pattern_bit(chain, core_edges);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges < CYCLES) begin
      samples[FABRIC_CHAIN][fabric_edges] = scan_out[FABRIC_CHAIN];
      fabric_edges++;
      scan_in[FABRIC_CHAIN] = pattern_bit(FABRIC_CHAIN, fabric_edges);
    end
  end

  // Chain results
  // The first known output gives the chain's inversion of a zero; the first output that
  // differs from it is the marker. From the edge at which the first shifted-in bit can
  // reach scan_out, every sample must be the shifted-in sequence, inverted or not.
  int passed = 0;
  int failed = 0;

  initial begin
    wait (core_edges == CYCLES && fabric_edges == CYCLES);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int inversion, marker, length, unknown, wrong, first_wrong;
      logic expected;
      inversion = -1;
      marker = -1;
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int sample = 0; sample < CYCLES && marker < 0; sample++) begin
        if ($isunknown(samples[chain][sample])) continue;
        if (inversion < 0) inversion = samples[chain][sample];
        else if (samples[chain][sample] != inversion) marker = sample;
      end
      if (marker < 0) begin
        failed++;
        $error("chain %0d: no marker at scan_out within %0d shift cycles (%s)", chain, CYCLES,
               inversion < 0 ? "output unknown throughout" : "output held constant");
        continue;
      end
      length = marker - (LEAD + chain) + 1;
      if (length < 1) begin
        failed++;
        $error("chain %0d: scan_out changes %0d cycles before the marker is shifted in", chain, 1 - length);
        continue;
      end
      for (int sample = length - 1; sample < CYCLES; sample++) begin
        expected = pattern_bit(chain, sample - length + 1) ^ inversion[0];
        if ($isunknown(samples[chain][sample])) unknown++;
        else if (samples[chain][sample] != expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = sample;
        end
      end
      $display("chain %0d: length %0d inversion %0d checked %0d unknown %0d wrong %0d",
               chain, length, inversion, CYCLES - length + 1, unknown, wrong);
      if (length > CHAIN_FLOPS || unknown > 0 || wrong > 0) begin
        failed++;
        if (length > CHAIN_FLOPS) $error("chain %0d: %0d shift cycles from scan_in to scan_out, over %0d", chain, length, CHAIN_FLOPS);
        if (unknown > 0) $error("chain %0d: %0d unknown samples after the flush", chain, unknown);
        if (wrong > 0) $error("chain %0d: %0d samples differ from the shifted-in sequence, first at edge %0d", chain, wrong, first_wrong);
      end else begin
        passed++;
      end
    end
    $display("scan_flush: %0d chains passed, %0d failed, %0d shift cycles", passed, failed, CYCLES);
    $finish;
  end

endmodule
