// Work-graph node-input coalescer
module wgc
  import wgc_pkg::*;
#(
  parameter int BINS_PER_BANK = 2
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

  // resets
  logic core_port_hold;
  logic core_rst;
  logic fabric_port_hold;
  logic fabric_rst;

  wgc_reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .scan_mode     (scan_mode),
    .port_hold     (core_port_hold),
    .rst           (core_rst)
  );

  wgc_reset_sync u_fabric_reset (
    .clk           (fabric_clk),
    .reset_n_async (fabric_rst_n),
    .scan_mode     (scan_mode),
    .port_hold     (fabric_port_hold),
    .rst           (fabric_rst)
  );

  // control path
  logic                   request_toggle;
  logic [9:0]             request_address;
  logic                   request_write;
  logic [31:0]            request_wdata;
  logic                   fabric_in_reset;
  logic                   acknowledge_toggle;
  logic [31:0]            acknowledge_rdata;
  logic                   core_in_reset;
  logic                   table_ready;
  logic                   table_write;
  logic                   table_read;
  logic [7:0]             table_addr;
  logic [31:0]            table_wdata;
  logic [NUM_PORTS-1:0][31:0] table_rdata;
  logic                   age_tick;
  logic                   trace_open;
  logic [7:0]             trace_node;
  logic [NUM_PORTS-1:0]   trace_load;
  logic [NUM_BANKS-1:0]   trace_fill;
  logic [NUM_BANKS-1:0]   trace_close;
  logic [NUM_BANKS-1:0]   trace_full;
  logic                   trace_lane;
  logic                   cpl_error;
  logic [NUM_PORTS-1:0]   drop_pulse;
  logic [6:0]             free_count;

  wgc_ahb u_ahb (
    .clk                (fabric_clk),
    .rst                (fabric_rst),
    .port_hold          (fabric_port_hold),
    .scan_en            (scan_en),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hready             (ahb_hready),
    .hwdata             (ahb_hwdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .fabric_in_reset    (fabric_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .core_in_reset      (core_in_reset)
  );

  wgc_config u_config (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .fabric_in_reset    (fabric_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_rdata  (acknowledge_rdata),
    .core_in_reset      (core_in_reset),
    .table_ready        (table_ready),
    .table_write        (table_write),
    .table_read         (table_read),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata[0]),
    .age_tick           (age_tick),
    .trace_open         (trace_open),
    .trace_node         (trace_node),
    .trace_load         (trace_load),
    .trace_fill         (trace_fill),
    .trace_close        (trace_close),
    .trace_full         (trace_full),
    .trace_lane         (trace_lane),
    .cpl_error          (cpl_error),
    .drop_pulse         (drop_pulse),
    .free_count         (free_count)
  );

  // ingress ports
  logic [NUM_PORTS-1:0]          coal_valid;
  arrival_t [NUM_PORTS-1:0]      coal_entry;
  logic [NUM_PORTS-1:0][3:0]     coal_bank;
  logic [NUM_PORTS-1:0]          coal_take;
  logic [NUM_PORTS-1:0]          bcast_valid;
  arrival_t [NUM_PORTS-1:0]      bcast_entry;
  logic [NUM_PORTS-1:0]          bcast_take;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    wgc_ingress #(
      .PORT (p)
    ) u_ingress (
      .clk         (core_clk),
      .rst         (core_rst),
      .port_hold   (core_port_hold),
      .scan_en     (scan_en),
      .table_ready (table_ready),
      .in_valid    (in_valid[p]),
      .in_ready    (in_ready[p]),
      .in_node     (in_node[8*p +: 8]),
      .in_record   (in_record[64*p +: 64]),
      .table_write (table_write),
      .table_read  (table_read),
      .table_addr  (table_addr),
      .table_wdata (table_wdata),
      .table_rdata (table_rdata[p]),
      .trace_open  (trace_open),
      .trace_node  (trace_node),
      .trace_load  (trace_load[p]),
      .drop_pulse  (drop_pulse[p]),
      .coal_valid  (coal_valid[p]),
      .coal_entry  (coal_entry[p]),
      .coal_bank   (coal_bank[p]),
      .coal_take   (coal_take[p]),
      .bcast_valid (bcast_valid[p]),
      .bcast_entry (bcast_entry[p]),
      .bcast_take  (bcast_take[p])
    );
  end

  // arrival crossbar and trunk station
  logic [NUM_BANKS-1:0]          bank_credit_return;
  logic [NUM_BANKS-1:0]          bank_credit_return_mid;
  logic                          shared_credit_return;
  logic                          shared_credit_return_mid;
  logic [NUM_PORTS-1:0]          station_valid;
  arrival_t [NUM_PORTS-1:0]      station_entry;
  logic [NUM_PORTS-1:0][3:0]     station_bank;
  logic [NUM_PORTS-1:0]          station_broadcast;

  wgc_arrival u_arrival (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .coal_valid           (coal_valid),
    .coal_entry           (coal_entry),
    .coal_bank            (coal_bank),
    .bcast_valid          (bcast_valid),
    .bcast_entry          (bcast_entry),
    .coal_take            (coal_take),
    .bcast_take           (bcast_take),
    .bank_credit_return   (bank_credit_return_mid),
    .shared_credit_return (shared_credit_return_mid),
    .station_valid        (station_valid),
    .station_entry        (station_entry),
    .station_bank         (station_bank),
    .station_broadcast    (station_broadcast)
  );

  // Credit returns cross half the die, so they pass one register in the middle on the way
  // back to the arbiters. The arrival queue depth covers this loop.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_credit_return_mid <= '0;
      shared_credit_return_mid <= 1'b0;
    end else begin
      bank_credit_return_mid <= bank_credit_return;
      shared_credit_return_mid <= shared_credit_return;
    end
  end

  // requesters of the launch unit: banks, then the shared input
  logic [NUM_REQUESTERS-1:0]          launch_request;
  logic [NUM_REQUESTERS-1:0]          launch_urgent;
  logic [NUM_REQUESTERS-1:0][7:0]     launch_node;
  logic [NUM_REQUESTERS-1:0][5:0]     launch_length;
  logic [NUM_REQUESTERS-1:0]          launch_trace;
  logic [NUM_REQUESTERS-1:0]          launch_next_valid;
  logic [NUM_REQUESTERS-1:0][7:0]     launch_next_node;
  logic [NUM_REQUESTERS-1:0][5:0]     launch_next_length;
  logic [NUM_REQUESTERS-1:0]          launch_next_trace;
  logic [7:0]                         shared_group;
  logic [7:0]                         shared_next_group;
  logic [NUM_REQUESTERS-1:0]          read_first;
  logic [NUM_REQUESTERS-1:0]          read_issue;
  logic [NUM_REQUESTERS-1:0][63:0]    read_data;

  // bin banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    wgc_bank #(
      .BANK (b),
      .BINS (BINS_PER_BANK)
    ) u_bank (
      .clk                (core_clk),
      .rst                (core_rst),
      .scan_en            (scan_en),
      .age_tick           (age_tick),
      .station_valid      (station_valid),
      .station_entry      (station_entry),
      .station_bank       (station_bank),
      .station_broadcast  (station_broadcast),
      .credit_return      (bank_credit_return[b]),
      .read_first         (read_first[b]),
      .read_issue         (read_issue[b]),
      .launch_request     (launch_request[b]),
      .launch_urgent      (launch_urgent[b]),
      .launch_node        (launch_node[b]),
      .launch_length      (launch_length[b]),
      .launch_trace       (launch_trace[b]),
      .launch_next_valid  (launch_next_valid[b]),
      .launch_next_node   (launch_next_node[b]),
      .launch_next_length (launch_next_length[b]),
      .launch_next_trace  (launch_next_trace[b]),
      .read_data          (read_data[b]),
      .trace_fill         (trace_fill[b]),
      .trace_close        (trace_close[b]),
      .trace_full         (trace_full[b])
    );
  end

  // shared input
  wgc_shared_input #(
    .URGENT_FIRST (BINS_PER_BANK > 2)
  ) u_shared_input (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .station_valid      (station_valid),
    .station_entry      (station_entry),
    .station_broadcast  (station_broadcast),
    .credit_return      (shared_credit_return),
    .launch_request     (launch_request[SHARED_REQUESTER]),
    .launch_urgent      (launch_urgent[SHARED_REQUESTER]),
    .launch_node        (launch_node[SHARED_REQUESTER]),
    .launch_group       (shared_group),
    .launch_trace       (launch_trace[SHARED_REQUESTER]),
    .launch_next_valid  (launch_next_valid[SHARED_REQUESTER]),
    .launch_next_node   (launch_next_node[SHARED_REQUESTER]),
    .launch_next_group  (shared_next_group),
    .launch_next_trace  (launch_next_trace[SHARED_REQUESTER]),
    .read_first         (read_first[SHARED_REQUESTER]),
    .read_issue         (read_issue[SHARED_REQUESTER]),
    .read_data          (read_data[SHARED_REQUESTER]),
    .cpl_valid          (cpl_valid),
    .cpl_group          (cpl_group),
    .cpl_error          (cpl_error),
    .free_count         (free_count)
  );

  assign launch_length[SHARED_REQUESTER] = 6'd1;
  assign launch_next_length[SHARED_REQUESTER] = 6'd1;

  // launch unit and lanes
  wgc_launch #(
    .URGENT_FIRST (BINS_PER_BANK > 2)
  ) u_launch (
    .clk                (core_clk),
    .rst                (core_rst),
    .port_hold          (core_port_hold),
    .scan_en            (scan_en),
    .launch_request     (launch_request),
    .launch_urgent      (launch_urgent),
    .launch_node        (launch_node),
    .launch_length      (launch_length),
    .launch_trace       (launch_trace),
    .launch_next_valid  (launch_next_valid),
    .launch_next_node   (launch_next_node),
    .launch_next_length (launch_next_length),
    .launch_next_trace  (launch_next_trace),
    .shared_group       (shared_group),
    .shared_next_group  (shared_next_group),
    .read_first         (read_first),
    .read_issue         (read_issue),
    .read_data          (read_data),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .lane_record        (lane_record),
    .lane_node          (lane_node),
    .lane_group         (lane_group),
    .lane_last          (lane_last),
    .trace_lane         (trace_lane)
  );

  // AHB attributes that the slave does not use
  logic unused_ahb;
  assign unused_ahb = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in};

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
