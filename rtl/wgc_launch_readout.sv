// Readout select register and station of one lane, placed in the middle of the die
module wgc_launch_readout
  import wgc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // read issued two cycles ago
  input  logic                                   issue_valid,
  input  logic [4:0]                             issue_requester,
  input  logic [7:0]                             issue_node,
  input  logic [7:0]                             issue_group,
  input  logic                                   issue_last,
  input  logic                                   issue_trace,

  input  logic [NUM_REQUESTERS-1:0][63:0]        read_data,

  output logic                                   station_valid,
  output logic [63:0]                            station_record,
  output logic [7:0]                             station_node,
  output logic [7:0]                             station_group,
  output logic                                   station_last,
  output logic                                   station_trace
);

  logic                                          select_valid;
  logic [NUM_REQUESTERS-1:0]                     select;
  logic [7:0]                                    select_node;
  logic [7:0]                                    select_group;
  logic                                          select_last;
  logic                                          select_trace;
  logic                                          select_gclk;

  logic [63:0]                                   selected_record;
  logic                                          station_gclk;

  // select register, one-hot so that the 17-to-1 select has no decoder
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
    end
  end

  wgc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      select[r] <= (issue_requester == 5'(r));
    end
    select_node <= issue_node;
    select_group <= issue_group;
    select_last <= issue_last;
    select_trace <= issue_trace;
  end

  // readout select
  always_comb begin
    selected_record = '0;
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      selected_record = selected_record | (read_data[r] & {64{select[r]}});
    end
  end

  // station
  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= select_valid;
    end
  end

  wgc_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (station_gclk)
  );

  always_ff @(posedge station_gclk) begin
    station_record <= selected_record;
    station_node <= select_node;
    station_group <= select_group;
    station_last <= select_last;
    station_trace <= select_trace;
  end

endmodule
