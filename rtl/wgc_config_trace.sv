// Latency trace: core cycle counter and the capture of one traced node's events.
// Each event input is a flop pulse set at the event edge, seen here after DELAY more
// pipeline registers, so every capture subtracts its own delay and holds the CYCLE value
// right after the event edge. The first capture after arming wins.
module wgc_config_trace
  import wgc_pkg::*;
#(
  parameter int LOAD_DELAY = 0,
  parameter int FILL_DELAY = 0,
  parameter int CLOSE_DELAY = 0,
  parameter int LANE_DELAY = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 arm,
  input  logic                 armed,
  output logic                 trace_open,

  input  logic [NUM_PORTS-1:0] trace_load,
  input  logic [NUM_BANKS-1:0] trace_fill,
  input  logic [NUM_BANKS-1:0] trace_close,
  input  logic [NUM_BANKS-1:0] trace_full,
  input  logic                 trace_lane,

  output logic [4:0]           status,
  output logic [31:0]          ingress_cycle,
  output logic [31:0]          fill_cycle,
  output logic [31:0]          close_cycle,
  output logic [31:0]          lane_cycle,
  output logic [31:0]          cycle
);

  logic       load_event;
  logic       fill_event;
  logic       close_event;
  logic       close_full;
  logic [3:0] capture;

  logic       ingress_gclk;
  logic       fill_gclk;
  logic       close_gclk;
  logic       lane_gclk;

  // cycle counter
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // events
  assign load_event = |trace_load;
  assign fill_event = |trace_fill;
  assign close_event = |trace_close;
  assign close_full = |(trace_close & trace_full);

  // The tag window closes in the cycle the first tagged load is seen, so that records taken
  // at the next edge are not tagged. With LOAD_DELAY above zero the window stays open for
  // that many more cycles.
  assign trace_open = armed && !status[0] && !load_event;

  assign capture[0] = armed && !status[0] && load_event;
  assign capture[1] = armed && !status[1] && fill_event;
  assign capture[2] = armed && !status[2] && close_event;
  assign capture[3] = armed && !status[3] && trace_lane;

  // status
  always_ff @(posedge clk) begin
    if (rst || arm) begin
      status <= '0;
    end else begin
      status[3:0] <= status[3:0] | capture;
      if (capture[2]) begin
        status[4] <= close_full;
      end
    end
  end

  // capture registers
  wgc_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (capture[0] || rst),
    .test_enable (scan_en),
    .gated_clk   (ingress_gclk)
  );

  always_ff @(posedge ingress_gclk) begin
    if (rst) begin
      ingress_cycle <= '0;
    end else begin
      ingress_cycle <= cycle - 32'(LOAD_DELAY);
    end
  end

  wgc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (capture[1] || rst),
    .test_enable (scan_en),
    .gated_clk   (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    if (rst) begin
      fill_cycle <= '0;
    end else begin
      fill_cycle <= cycle - 32'(FILL_DELAY);
    end
  end

  wgc_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (capture[2] || rst),
    .test_enable (scan_en),
    .gated_clk   (close_gclk)
  );

  always_ff @(posedge close_gclk) begin
    if (rst) begin
      close_cycle <= '0;
    end else begin
      close_cycle <= cycle - 32'(CLOSE_DELAY);
    end
  end

  wgc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (capture[3] || rst),
    .test_enable (scan_en),
    .gated_clk   (lane_gclk)
  );

  always_ff @(posedge lane_gclk) begin
    if (rst) begin
      lane_cycle <= '0;
    end else begin
      lane_cycle <= cycle - 32'(LANE_DELAY);
    end
  end

endmodule
