// Work-graph node-input coalescer
module wgc
  import wgc_pkg::*;
#(
  parameter int BINS_PER_BANK = 4
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        fabric_clk,
  input  logic                        fabric_rst_n,

  // ingress ports
  input  logic [NUM_PORTS-1:0]        in_valid,
  output logic [NUM_PORTS-1:0]        in_ready,
  input  logic [NUM_PORTS*8-1:0]      in_node,
  input  logic [NUM_PORTS*64-1:0]     in_record,

  // launch lanes
  output logic [NUM_LANES-1:0]        lane_valid,
  input  logic [NUM_LANES-1:0]        lane_ready,
  output logic [NUM_LANES*64-1:0]     lane_record,
  output logic [NUM_LANES*8-1:0]      lane_node,
  output logic [NUM_LANES*8-1:0]      lane_group,
  output logic [NUM_LANES-1:0]        lane_last,

  // completions
  input  logic                        cpl_valid,
  input  logic [7:0]                  cpl_group,

  // AHB-Lite slave
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic                        ahb_hmastlock,
  input  logic                        ahb_hready,
  input  logic [31:0]                 ahb_hwdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  // test
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
