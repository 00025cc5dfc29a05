// Record store: fakeregfile_64x64 with each clock gated by its port's access
module wgc_sram_shared (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  wgc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  wgc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
