// Reset synchronizer with synchronous assertion and release.
// The raw reset reaches only the first stage's D input. port_hold rises one
// cycle before rst and falls one cycle after it, so the ports are closed for
// the whole time that the logic behind them is in reset. In scan mode the raw
// reset drives both outputs.
module wgc_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic port_hold,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  always_ff @(posedge clk) begin
    stage1 <= !reset_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // stage2 opens the hold, stage3 resets the logic, stage4 keeps the hold one cycle longer
  assign port_hold = scan_mode ? !reset_n_async : (stage2 | stage3 | stage4);
  assign rst = scan_mode ? !reset_n_async : stage3;

endmodule
