// Node-table store: fakeram7_256x32 with its clock gated by the access
module wgc_sram_node (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  wgc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
