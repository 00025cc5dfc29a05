// Four-state reset check: control outputs known after both resets at their minimum length,
// and in_ready rising 256 to 270 edges after release, once the node-table clear is done
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real RESET_MIN_NS = 40.0;
  localparam int CHECK_CYCLES = 400;
  localparam int READY_EARLIEST = 256;
  localparam int READY_LATEST = 270;
  localparam int SCAN_CHAINS = 32;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1'bx;
  logic fabric_rst_n = 1'bx;

  // Idle inputs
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
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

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

  // The clocks start out of phase, since they are asynchronous
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  // Resets unknown at power-up, then low for exactly the minimum length
  bit released = 0;
  initial begin
    #5;
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(RESET_MIN_NS);
    core_rst_n = 1;
    fabric_rst_n = 1;
    released = 1;
  end

  int unknown = 0;
  int core_cycles = 0;
  int ready_cycle = -1;

  always @(negedge core_clk) begin
    if (released) begin
      core_cycles++;
      if ($isunknown({in_ready, lane_valid, lane_last})) begin
        unknown++;
        $error("cycle %0d after release: in_ready %b lane_valid %b lane_last %b", core_cycles, in_ready, lane_valid, lane_last);
      end
      if (ready_cycle < 0 && in_ready === '1) begin
        ready_cycle = core_cycles;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (released && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown++;
      $error("%0t: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  initial begin
    wait (released);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("reset_x: %0d unknown samples of the control outputs in %0d core cycles after release", unknown, CHECK_CYCLES);
    $display("reset_x: in_ready rose %0d cycles after release (-1: not within %0d)", ready_cycle, CHECK_CYCLES);
    if (ready_cycle < READY_EARLIEST || ready_cycle > READY_LATEST) begin
      $error("reset_x: in_ready rose %0d cycles after release, outside %0d to %0d", ready_cycle, READY_EARLIEST,
             READY_LATEST);
    end
    if (unknown != 0 || ready_cycle < READY_EARLIEST || ready_cycle > READY_LATEST) begin
      $fatal(1, "reset_x: FAIL");
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
