// Launch unit: assigns closed bins of the 16 banks and entries of the shared input to the four
// lanes, issues their reads and carries the read data to the lane output registers.
// A lane streams one burst at a time. It takes a new burst in the cycle in which it issues the
// last read of the old one, so bursts follow without a bubble, and it issues one read per cycle
// while it holds credit. Each read passes the issue register (F+1), two sideband registers that
// wait for the bank's read data (F+2, F+3), the readout station (F+4) and the lane output queue
// at the east pins (F+5).
module wgc_launch
  import wgc_pkg::*;
#(
  parameter bit URGENT_FIRST = 1'b0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   port_hold,
  input  logic                                   scan_en,

  // requesters: banks 0 to 15, shared input 16
  input  logic [NUM_REQUESTERS-1:0]              launch_request,
  input  logic [NUM_REQUESTERS-1:0]              launch_urgent,
  input  logic [NUM_REQUESTERS-1:0][7:0]         launch_node,
  input  logic [NUM_REQUESTERS-1:0][5:0]         launch_length,
  input  logic [NUM_REQUESTERS-1:0]              launch_trace,
  input  logic [NUM_REQUESTERS-1:0]              launch_next_valid,
  input  logic [NUM_REQUESTERS-1:0][7:0]         launch_next_node,
  input  logic [NUM_REQUESTERS-1:0][5:0]         launch_next_length,
  input  logic [NUM_REQUESTERS-1:0]              launch_next_trace,
  input  logic [7:0]                             shared_group,
  input  logic [7:0]                             shared_next_group,
  output logic [NUM_REQUESTERS-1:0]              read_first,
  output logic [NUM_REQUESTERS-1:0]              read_issue,
  input  logic [NUM_REQUESTERS-1:0][63:0]        read_data,

  // lanes
  output logic [NUM_LANES-1:0]                   lane_valid,
  input  logic [NUM_LANES-1:0]                   lane_ready,
  output logic [NUM_LANES-1:0][63:0]             lane_record,
  output logic [NUM_LANES-1:0][7:0]              lane_node,
  output logic [NUM_LANES-1:0][7:0]              lane_group,
  output logic [NUM_LANES-1:0]                   lane_last,

  output logic                                   trace_lane
);

  // A credit spent in issue cycle t is back for issue cycle t+7: the record reaches the lane
  // output register at edge t+5, leaves at t+6 at the earliest, and the taken flop at the east
  // pins reaches the counter at t+7.
  localparam int LANE_CREDITS = 7;
  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  function automatic logic [4:0] encode(input logic [NUM_REQUESTERS-1:0] one_hot);
    encode = '0;
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      if (one_hot[r]) begin
        encode = encode | 5'(r);
      end
    end
  endfunction

  // lane state
  logic [NUM_LANES-1:0]                          lane_open;
  logic [NUM_LANES-1:0][5:0]                     lane_left;
  logic [NUM_LANES-1:0][NUM_REQUESTERS-1:0]      lane_bank;
  logic [NUM_LANES-1:0][CREDIT_BITS-1:0]         lane_credit;
  logic [NUM_REQUESTERS-1:0]                     bank_busy;

  // requester entries as seen this cycle
  logic [NUM_REQUESTERS-1:0]                     view_request;
  logic [NUM_REQUESTERS-1:0][7:0]                view_node;
  logic [NUM_REQUESTERS-1:0][5:0]                view_length;
  logic [NUM_REQUESTERS-1:0]                     view_trace;
  logic [7:0]                                    view_shared_group;

  logic [NUM_LANES-1:0]                          credit_ok;
  logic [NUM_LANES-1:0]                          lane_free;
  logic [NUM_LANES-1:0]                          lane_continue;
  logic [NUM_LANES-1:0]                          lane_granted;
  logic [NUM_LANES-1:0]                          lane_issue;
  logic [NUM_REQUESTERS-1:0]                     eligible;
  logic [NUM_LANES-1:0][NUM_REQUESTERS-1:0]      grant;
  logic [NUM_LANES-1:0][5:0]                     grant_length;
  logic [NUM_LANES-1:0][7:0]                     grant_node;
  logic [NUM_LANES-1:0]                          grant_trace;
  logic [NUM_LANES-1:0]                          lane_open_next;
  logic [NUM_LANES-1:0][NUM_REQUESTERS-1:0]      lane_bank_next;
  logic [NUM_REQUESTERS-1:0]                     read_first_next;
  logic [NUM_REQUESTERS-1:0]                     read_issue_next;
  logic [NUM_REQUESTERS-1:0]                     bank_busy_next;
  logic [NUM_LANES-1:0]                          taken;

  // issue register
  logic [NUM_LANES-1:0]                          issue_valid;
  logic [NUM_LANES-1:0]                          issue_first;
  logic [NUM_LANES-1:0]                          issue_last;
  logic [NUM_LANES-1:0]                          issue_trace;
  logic [NUM_LANES-1:0]                          issue_shared;
  logic [NUM_LANES-1:0][7:0]                     burst_node;
  logic [NUM_LANES-1:0]                          burst_node_gclk;
  logic [7:0]                                    granted_shared_group;
  logic                                          shared_group_gclk;

  // launch numbers
  logic [6:0]                                    launch_number;
  logic [NUM_LANES-1:0]                          coalescing_first;
  logic [NUM_LANES-1:0][6:0]                     lane_number;
  logic [2:0]                                    numbers_used;
  logic [NUM_LANES-1:0][7:0]                     issue_group;
  logic [NUM_LANES-1:0][7:0]                     burst_group;

  // sideband register
  logic [NUM_LANES-1:0]                          wait_valid;
  logic [NUM_LANES-1:0][4:0]                     wait_requester;
  logic [NUM_LANES-1:0][7:0]                     wait_node;
  logic [NUM_LANES-1:0][7:0]                     wait_group;
  logic [NUM_LANES-1:0]                          wait_last;
  logic [NUM_LANES-1:0]                          wait_trace;
  logic [NUM_LANES-1:0]                          wait_gclk;

  // station
  logic [NUM_LANES-1:0]                          station_valid;
  logic [NUM_LANES-1:0][63:0]                    station_record;
  logic [NUM_LANES-1:0][7:0]                     station_node;
  logic [NUM_LANES-1:0][7:0]                     station_group;
  logic [NUM_LANES-1:0]                          station_last;
  logic [NUM_LANES-1:0]                          station_trace;
  logic [NUM_LANES-1:0]                          trace_load;

  // credits and eligibility
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      credit_ok[k] = (lane_credit[k] != '0);
    end
  end

  assign lane_free = ~lane_open & credit_ok;
  assign lane_continue = lane_open & credit_ok;
  // A requester still shows the entry it pops in the cycle after read_first, so in that cycle we
  // look at its second entry instead. A bank with a burst still issuing waits, because it has one
  // read port.
  always_comb begin
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      if (read_first[r]) begin
        view_request[r] = launch_next_valid[r];
        view_node[r] = launch_next_node[r];
        view_length[r] = launch_next_length[r];
        view_trace[r] = launch_next_trace[r];
      end else begin
        view_request[r] = launch_request[r];
        view_node[r] = launch_node[r];
        view_length[r] = launch_length[r];
        view_trace[r] = launch_trace[r];
      end
    end
  end

  assign view_shared_group = read_first[SHARED_REQUESTER] ? shared_next_group : shared_group;
  assign eligible = view_request & ~bank_busy;

  wgc_launch_arbiter #(
    .URGENT_FIRST (URGENT_FIRST)
  ) u_arbiter (
    .clk       (clk),
    .rst       (rst),
    .eligible  (eligible),
    .urgent    (launch_urgent),
    .lane_free (lane_free),
    .grant     (grant)
  );

  // granted entries
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_granted[k] = |grant[k];
      grant_length[k] = '0;
      grant_node[k] = '0;
      grant_trace[k] = 1'b0;
      for (int r = 0; r < NUM_REQUESTERS; r++) begin
        grant_length[k] = grant_length[k] | (view_length[r] & {6{grant[k][r]}});
        grant_node[k] = grant_node[k] | (view_node[r] & {8{grant[k][r]}});
        grant_trace[k] = grant_trace[k] | (view_trace[r] & grant[k][r]);
      end
    end
  end

  assign lane_issue = lane_granted | lane_continue;

  // next lane state and read strobes
  always_comb begin
    read_first_next = '0;
    read_issue_next = '0;
    bank_busy_next = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (lane_granted[k]) begin
        lane_open_next[k] = (grant_length[k] > 6'd1);
        lane_bank_next[k] = grant[k];
      end else begin
        lane_open_next[k] = lane_open[k] & ~(lane_continue[k] & lane_left[k] == 6'd1);
        lane_bank_next[k] = lane_bank[k];
      end
      read_first_next = read_first_next | grant[k];
      read_issue_next = read_issue_next | (lane_bank[k] & {NUM_REQUESTERS{lane_continue[k]}});
      bank_busy_next = bank_busy_next | (lane_bank_next[k] & {NUM_REQUESTERS{lane_open_next[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_first <= '0;
      read_issue <= '0;
      bank_busy <= '0;
    end else begin
      read_first <= read_first_next;
      read_issue <= read_issue_next;
      bank_busy <= bank_busy_next;
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane_state
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_open[k] <= 1'b0;
        lane_left[k] <= '0;
        lane_bank[k] <= '0;
        lane_credit[k] <= CREDIT_BITS'(LANE_CREDITS);
      end else begin
        lane_open[k] <= lane_open_next[k];
        lane_bank[k] <= lane_bank_next[k];
        if (lane_granted[k]) begin
          lane_left[k] <= grant_length[k] - 6'd1;
        end else if (lane_continue[k]) begin
          lane_left[k] <= lane_left[k] - 6'd1;
        end
        lane_credit[k] <= lane_credit[k] - CREDIT_BITS'(lane_issue[k]) + CREDIT_BITS'(taken[k]);
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      issue_first <= '0;
      issue_last <= '0;
      issue_trace <= '0;
      issue_shared <= '0;
    end else begin
      issue_valid <= lane_issue;
      issue_first <= lane_granted;
      for (int k = 0; k < NUM_LANES; k++) begin
        issue_last[k] <= lane_granted[k] ? (grant_length[k] <= 6'd1) : (lane_left[k] == 6'd1);
        issue_trace[k] <= lane_granted[k] & grant_trace[k];
        issue_shared[k] <= grant[k][SHARED_REQUESTER];
      end
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_burst_node
    wgc_clock_gate u_burst_node_gate (
      .clk         (clk),
      .enable      (lane_granted[k]),
      .test_enable (scan_en),
      .gated_clk   (burst_node_gclk[k])
    );

    always_ff @(posedge burst_node_gclk[k]) begin
      burst_node[k] <= grant_node[k];
    end
  end

  // At most one lane takes the shared input in a cycle.
  wgc_clock_gate u_shared_group_gate (
    .clk         (clk),
    .enable      (read_first_next[SHARED_REQUESTER]),
    .test_enable (scan_en),
    .gated_clk   (shared_group_gclk)
  );

  always_ff @(posedge shared_group_gclk) begin
    granted_shared_group <= view_shared_group;
  end

  // launch numbers, lower lanes first
  assign coalescing_first = issue_valid & issue_first & ~issue_shared;

  always_comb begin
    numbers_used = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_number[k] = launch_number + 7'(numbers_used);
      numbers_used = numbers_used + 3'(coalescing_first[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      if (issue_first[k] && issue_shared[k]) begin
        issue_group[k] = granted_shared_group;
      end else if (issue_first[k]) begin
        issue_group[k] = {1'b0, lane_number[k]};
      end else begin
        issue_group[k] = burst_group[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_number <= '0;
      burst_group <= '0;
    end else begin
      launch_number <= launch_number + 7'(numbers_used);
      for (int k = 0; k < NUM_LANES; k++) begin
        if (issue_valid[k] && issue_first[k]) begin
          burst_group[k] <= issue_group[k];
        end
      end
    end
  end

  // sideband register, waits for the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= issue_valid;
    end
  end

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_wait
    wgc_clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (issue_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (wait_gclk[k])
    );

    always_ff @(posedge wait_gclk[k]) begin
      wait_requester[k] <= encode(lane_bank[k]);
      wait_node[k] <= burst_node[k];
      wait_group[k] <= issue_group[k];
      wait_last[k] <= issue_last[k];
      wait_trace[k] <= issue_trace[k];
    end
  end

  // readout select and station
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_readout
    wgc_launch_readout u_readout (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .issue_valid     (wait_valid[k]),
      .issue_requester (wait_requester[k]),
      .issue_node      (wait_node[k]),
      .issue_group     (wait_group[k]),
      .issue_last      (wait_last[k]),
      .issue_trace     (wait_trace[k]),
      .read_data       (read_data),
      .station_valid   (station_valid[k]),
      .station_record  (station_record[k]),
      .station_node    (station_node[k]),
      .station_group   (station_group[k]),
      .station_last    (station_last[k]),
      .station_trace   (station_trace[k])
    );
  end

  // lane output queues
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_queue
    wgc_launch_queue #(
      .DEPTH (LANE_CREDITS)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .port_hold   (port_hold),
      .scan_en     (scan_en),
      .in_valid    (station_valid[k]),
      .in_record   (station_record[k]),
      .in_node     (station_node[k]),
      .in_group    (station_group[k]),
      .in_last     (station_last[k]),
      .in_trace    (station_trace[k]),
      .lane_valid  (lane_valid[k]),
      .lane_ready  (lane_ready[k]),
      .lane_record (lane_record[k]),
      .lane_node   (lane_node[k]),
      .lane_group  (lane_group[k]),
      .lane_last   (lane_last[k]),
      .taken       (taken[k]),
      .trace_load  (trace_load[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_lane <= 1'b0;
    end else begin
      trace_lane <= |trace_load;
    end
  end

endmodule
