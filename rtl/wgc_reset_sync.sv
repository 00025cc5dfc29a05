// Reset synchronizer with synchronous assertion and release.
// The raw reset reaches only the first stage's D input. port_hold rises one
// cycle before rst and falls one cycle after it, so the ports are closed for
// the whole time that the logic behind them is in reset. In scan mode the raw
// reset drives both outputs through test muxes.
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
  logic raw_reset;
  logic hold_sync;

  always_ff @(posedge clk) begin
    stage1 <= !reset_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // stage2 opens the hold, stage3 resets the logic, stage4 keeps the hold one cycle longer
  assign hold_sync = stage2 | stage3 | stage4;
  assign raw_reset = !reset_n_async;

  wgc_test_mux u_hold_bypass (
    .select     (scan_mode),
    .functional (hold_sync),
    .test       (raw_reset),
    .out        (port_hold)
  );

  wgc_test_mux u_reset_bypass (
    .select     (scan_mode),
    .functional (stage3),
    .test       (raw_reset),
    .out        (rst)
  );

endmodule
