// Core-side configuration: register file, node-table clear and access, age tick and counters.
// After every core reset the four node-table copies are cleared, one entry a cycle, and
// table_ready rises when the last write has been issued. Register accesses arrive through
// the crossing sequencer; a node-table write goes to all four copies in one cycle.
module wgc_config
  import wgc_pkg::*;
#(
  parameter int TRACE_LOAD_DELAY = 0,
  parameter int TRACE_FILL_DELAY = 0,
  parameter int TRACE_CLOSE_DELAY = 0,
  parameter int TRACE_LANE_DELAY = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // crossing from the AHB slave
  input  logic                 request_toggle,
  input  logic [9:0]           request_address,
  input  logic                 request_write,
  input  logic [31:0]          request_wdata,
  input  logic                 fabric_in_reset,
  output logic                 acknowledge_toggle,
  output logic [31:0]          acknowledge_rdata,
  output logic                 core_in_reset,

  // node tables
  output logic                 table_ready,
  output logic                 table_write,
  output logic                 table_read,
  output logic [7:0]           table_addr,
  output logic [31:0]          table_wdata,
  input  logic [31:0]          table_rdata,

  // banks
  output logic                 age_tick,

  // trace
  output logic                 trace_open,
  output logic [7:0]           trace_node,
  input  logic [NUM_PORTS-1:0] trace_load,
  input  logic [NUM_BANKS-1:0] trace_fill,
  input  logic [NUM_BANKS-1:0] trace_close,
  input  logic [NUM_BANKS-1:0] trace_full,
  input  logic                 trace_lane,

  // counters and status
  input  logic                 cpl_error,
  input  logic [NUM_PORTS-1:0] drop_pulse,
  input  logic [6:0]           free_count
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h100;
  localparam logic [9:0] ADDRESS_AGE_TICK = 10'h101;
  localparam logic [9:0] ADDRESS_STATUS = 10'h102;
  localparam logic [9:0] ADDRESS_CPL_ERRORS = 10'h103;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h104;
  localparam logic [9:0] ADDRESS_TRACE_CTRL = 10'h108;
  localparam logic [9:0] ADDRESS_TRACE_STATUS = 10'h109;
  localparam logic [9:0] ADDRESS_TRACE_INGRESS = 10'h10A;
  localparam logic [9:0] ADDRESS_TRACE_FILL = 10'h10B;
  localparam logic [9:0] ADDRESS_TRACE_CLOSE = 10'h10C;
  localparam logic [9:0] ADDRESS_TRACE_LANE = 10'h10D;
  localparam logic [9:0] ADDRESS_CYCLE = 10'h10E;

  localparam logic [31:0] BLOCK_ID = 32'h5747_4301;
  localparam logic [15:0] AGE_TICK_RESET = 16'h0040;

  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        register_write;
  logic [31:0] register_rdata;
  logic        table_issue;

  logic        clearing;
  logic [7:0]  clear_index;
  logic        table_load;
  logic        table_gclk;

  logic [15:0] age_tick_period;
  logic [15:0] age_tick_count;

  logic [15:0] cpl_errors;
  logic [15:0] dropped;
  logic [2:0]  drop_count;
  logic [16:0] cpl_errors_sum;
  logic [16:0] dropped_sum;
  logic [15:0] cpl_errors_base;
  logic [15:0] dropped_base;

  logic        trace_armed;
  logic        trace_arm;
  logic [4:0]  trace_status;
  logic [31:0] trace_ingress;
  logic [31:0] trace_fill_cycle;
  logic [31:0] trace_close_cycle;
  logic [31:0] trace_lane_cycle;
  logic [31:0] cycle;

  // crossing and access sequencer
  wgc_config_link u_link (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .fabric_in_reset    (fabric_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .core_in_reset      (core_in_reset),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_write       (access_write),
    .register_write     (register_write),
    .register_rdata     (register_rdata),
    .table_ready        (table_ready),
    .table_issue        (table_issue),
    .table_rdata        (table_rdata)
  );

  // node-table clear
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
      table_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 8'd1;
      end
      if (clearing && clear_index == 8'hFF) begin
        clearing <= 1'b0;
      end
      table_ready <= !clearing;
    end
  end

  // node-table strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      table_read <= 1'b0;
    end else begin
      table_write <= clearing || (table_issue && access_write);
      table_read <= table_issue && !access_write;
    end
  end

  assign table_load = clearing || table_issue;

  wgc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    if (clearing) begin
      table_addr <= clear_index;
      table_wdata <= '0;
    end else begin
      table_addr <= access_address[7:0];
      table_wdata <= access_wdata;
    end
  end

  // age tick
  always_ff @(posedge clk) begin
    if (rst) begin
      age_tick_period <= AGE_TICK_RESET;
    end else if (register_write && access_address == ADDRESS_AGE_TICK) begin
      age_tick_period <= access_wdata[15:0];
    end
  end

  // A lowered period takes effect at once, because the count is compared as at least.
  always_ff @(posedge clk) begin
    if (rst) begin
      age_tick_count <= '0;
      age_tick <= 1'b0;
    end else if (age_tick_period == 16'd0) begin
      age_tick_count <= '0;
      age_tick <= 1'b0;
    end else if (age_tick_count >= age_tick_period - 16'd1) begin
      age_tick_count <= '0;
      age_tick <= 1'b1;
    end else begin
      age_tick_count <= age_tick_count + 16'd1;
      age_tick <= 1'b0;
    end
  end

  // error counters
  // A write clears the count; events of the same cycle are counted after the clear.
  always_comb begin
    drop_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      drop_count = drop_count + 3'(drop_pulse[port]);
    end
  end

  assign cpl_errors_base = (register_write && access_address == ADDRESS_CPL_ERRORS) ? 16'd0 : cpl_errors;
  assign dropped_base = (register_write && access_address == ADDRESS_DROPPED) ? 16'd0 : dropped;
  assign cpl_errors_sum = {1'b0, cpl_errors_base} + 17'(cpl_error);
  assign dropped_sum = {1'b0, dropped_base} + 17'(drop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_errors <= '0;
      dropped <= '0;
    end else begin
      cpl_errors <= cpl_errors_sum[16] ? 16'hFFFF : cpl_errors_sum[15:0];
      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // trace control
  assign trace_arm = register_write && access_address == ADDRESS_TRACE_CTRL && access_wdata[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_node <= '0;
      trace_armed <= 1'b0;
    end else if (register_write && access_address == ADDRESS_TRACE_CTRL) begin
      trace_node <= access_wdata[7:0];
      trace_armed <= access_wdata[8];
    end
  end

  wgc_config_trace #(
    .LOAD_DELAY  (TRACE_LOAD_DELAY),
    .FILL_DELAY  (TRACE_FILL_DELAY),
    .CLOSE_DELAY (TRACE_CLOSE_DELAY),
    .LANE_DELAY  (TRACE_LANE_DELAY)
  ) u_trace (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .arm           (trace_arm),
    .armed         (trace_armed),
    .trace_open    (trace_open),
    .trace_load    (trace_load),
    .trace_fill    (trace_fill),
    .trace_close   (trace_close),
    .trace_full    (trace_full),
    .trace_lane    (trace_lane),
    .status        (trace_status),
    .ingress_cycle (trace_ingress),
    .fill_cycle    (trace_fill_cycle),
    .close_cycle   (trace_close_cycle),
    .lane_cycle    (trace_lane_cycle),
    .cycle         (cycle)
  );

  // register read
  always_comb begin
    case (access_address)
      ADDRESS_ID: register_rdata = BLOCK_ID;
      ADDRESS_AGE_TICK: register_rdata = {16'd0, age_tick_period};
      ADDRESS_STATUS: register_rdata = {17'd0, free_count, 7'd0, table_ready};
      ADDRESS_CPL_ERRORS: register_rdata = {16'd0, cpl_errors};
      ADDRESS_DROPPED: register_rdata = {16'd0, dropped};
      ADDRESS_TRACE_CTRL: register_rdata = {23'd0, trace_armed && !trace_status[0], trace_node};
      ADDRESS_TRACE_STATUS: register_rdata = {27'd0, trace_status};
      ADDRESS_TRACE_INGRESS: register_rdata = trace_ingress;
      ADDRESS_TRACE_FILL: register_rdata = trace_fill_cycle;
      ADDRESS_TRACE_CLOSE: register_rdata = trace_close_cycle;
      ADDRESS_TRACE_LANE: register_rdata = trace_lane_cycle;
      ADDRESS_CYCLE: register_rdata = cycle;
      default: register_rdata = '0;
    endcase
  end

endmodule
