// Shared input store for broadcasting nodes.
// A broadcast record from the trunk station takes the lowest free entry, is written to the store
// with its fan-out as the entry's counter, and queues for a one-record launch. Completions name an
// entry and its generation; each one decrements the counter, and the entry is released at zero,
// which flips its generation and returns one arrival credit. A completion for a free entry, an
// entry not yet launched or an older generation is dropped and reported on cpl_error.
module wgc_shared_input
  import wgc_pkg::*;
#(
  parameter bit URGENT_FIRST = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // trunk station
  input  logic [NUM_PORTS-1:0]          station_valid,
  input  arrival_t [NUM_PORTS-1:0]      station_entry,
  input  logic [NUM_PORTS-1:0]          station_broadcast,
  output logic                          credit_return,

  // launch requester
  output logic                          launch_request,
  output logic                          launch_urgent,
  output logic [7:0]                    launch_node,
  output logic [7:0]                    launch_group,
  output logic                          launch_trace,
  output logic                          launch_next_valid,
  output logic [7:0]                    launch_next_node,
  output logic [7:0]                    launch_next_group,
  output logic                          launch_next_trace,
  input  logic                          read_first,
  input  logic                          read_issue,
  output logic [63:0]                   read_data,

  // completions from the east pins
  input  logic                          cpl_valid,
  input  logic [7:0]                    cpl_group,
  output logic                          cpl_error,

  output logic [6:0]                    free_count
);

  localparam int ENTRY_BITS = $clog2(SHARED_ENTRIES);
  localparam int COUNT_BITS = $clog2(SHARED_ENTRIES + 1);
  localparam int QUEUE_BITS = 1 + 8 + 1 + ENTRY_BITS;

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [SHARED_ENTRIES-1:0] one_hot);
    encode = '0;
    for (int e = 0; e < SHARED_ENTRIES; e++) begin
      if (one_hot[e]) begin
        encode = encode | ENTRY_BITS'(e);
      end
    end
  endfunction

  // arrival register
  logic                                 arrival_valid;
  logic [63:0]                          arrival_record;
  logic [7:0]                           arrival_node;
  logic [7:0]                           arrival_fanout;
  logic                                 arrival_trace;
  logic                                 arrival_gclk;
  logic [NUM_PORTS-1:0]                 station_take;
  arrival_t                             station_selected;

  // entries
  logic [SHARED_ENTRIES-1:0]            allocated;
  logic [SHARED_ENTRIES-1:0]            launched;
  logic [SHARED_ENTRIES-1:0]            generation;
  logic [SHARED_ENTRIES-1:0][7:0]       counter;
  logic [SHARED_ENTRIES-1:0]            counter_gclk;

  // allocation
  logic                                 free_seen;
  logic [SHARED_ENTRIES-1:0]            free_below;
  logic [SHARED_ENTRIES-1:0]            allocate;
  logic [ENTRY_BITS-1:0]                allocate_entry;
  logic                                 allocate_generation;
  logic [7:0]                           allocate_count;

  // launch queue of entries in arrival order
  logic [SHARED_ENTRIES-1:0][QUEUE_BITS-1:0] queue;
  logic [SHARED_ENTRIES-1:0]            queue_gclk;
  logic [ENTRY_BITS-1:0]                queue_write;
  logic [ENTRY_BITS-1:0]                queue_read;
  logic [COUNT_BITS-1:0]                queue_count;
  logic [COUNT_BITS-1:0]                queue_count_next;
  logic [QUEUE_BITS-1:0]                queue_head;
  logic [QUEUE_BITS-1:0]                queue_second;
  logic [ENTRY_BITS-1:0]                head_entry;
  logic [SHARED_ENTRIES-1:0]            launch_mark;

  // store read
  logic [63:0]                          store_data;
  logic                                 read_pending;
  logic                                 read_gclk;

  // completions
  logic                                 cpl_valid_q;
  logic [7:0]                           cpl_group_q;
  logic [ENTRY_BITS-1:0]                cpl_entry;
  logic                                 cpl_live;
  logic [7:0]                           cpl_count;
  logic                                 cpl_accept;
  logic                                 cpl_release;
  logic [SHARED_ENTRIES-1:0]            decrement;
  logic [SHARED_ENTRIES-1:0]            release_entry;
  logic [7:0]                           decremented;

  // arrival register, beside the store
  always_comb begin
    station_take = station_valid & station_broadcast;
    station_selected = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      station_selected = station_selected | (station_entry[p] & {ARRIVAL_BITS{station_take[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= |station_take;
    end
  end

  wgc_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (|station_take),
    .test_enable (scan_en),
    .gated_clk   (arrival_gclk)
  );

  always_ff @(posedge arrival_gclk) begin
    arrival_record <= station_selected.record;
    arrival_node <= station_selected.node;
    arrival_fanout <= station_selected.param[7:0];
    arrival_trace <= station_selected.trace;
  end

  // allocation of the lowest free entry
  // The arrival credits equal the entries, so a free entry always exists here. An entry released
  // in this cycle is still allocated in these flops and becomes free for the next cycle.
  always_comb begin
    free_seen = 1'b0;
    for (int e = 0; e < SHARED_ENTRIES; e++) begin
      free_below[e] = free_seen;
      free_seen = free_seen | ~allocated[e];
    end
    allocate = ~allocated & ~free_below & {SHARED_ENTRIES{arrival_valid}};
    allocate_entry = encode(allocate);
    allocate_generation = |(generation & allocate);
    allocate_count = (arrival_fanout == 8'd0) ? 8'd1 : arrival_fanout;
  end

  wgc_sram_shared u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (arrival_valid),
    .write_addr   (allocate_entry),
    .write_data   (arrival_record),
    .read_enable  (read_first),
    .read_addr    (head_entry),
    .read_data    (store_data)
  );

  // launch queue
  assign queue_head = queue[queue_read];
  assign head_entry = queue_head[ENTRY_BITS-1:0];
  assign launch_node = queue_head[ENTRY_BITS+8:ENTRY_BITS+1];
  assign launch_trace = queue_head[QUEUE_BITS-1];
  assign launch_group = {1'b1, queue_head[ENTRY_BITS], head_entry};

  // second entry, for a launch in the cycle after read_first
  assign queue_second = queue[queue_read + ENTRY_BITS'(1)];
  assign launch_next_valid = (queue_count > COUNT_BITS'(1));
  assign launch_next_node = queue_second[ENTRY_BITS+8:ENTRY_BITS+1];
  assign launch_next_trace = queue_second[QUEUE_BITS-1];
  assign launch_next_group = {1'b1, queue_second[ENTRY_BITS:0]};
  assign queue_count_next = queue_count + COUNT_BITS'(arrival_valid) - COUNT_BITS'(read_first);

  // lane priority, as in the banks
  if (URGENT_FIRST) begin : g_urgent
    assign launch_urgent = (queue_count >= COUNT_BITS'(3));
  end else begin : g_not_urgent
    assign launch_urgent = 1'b0;
  end

  for (genvar i = 0; i < SHARED_ENTRIES; i++) begin : gen_queue
    wgc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (arrival_valid && queue_write == ENTRY_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_gclk[i])
    );

    logic [QUEUE_BITS-1:0] held;

    always_ff @(posedge queue_gclk[i]) begin
      held <= {arrival_trace, arrival_node, allocate_generation, allocate_entry};
    end

    assign queue[i] = held;
  end

  // The launch unit pops the head at the edge after read_first and waits a cycle before it looks
  // at launch_request again.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      launch_request <= 1'b0;
    end else begin
      if (arrival_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (read_first) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
      launch_request <= (queue_count_next != '0);
    end
  end

  // store read data, two edges after read_first
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_first;
    end
  end

  wgc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data <= store_data;
  end

  // completion register at the east pins
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_q <= 1'b0;
    end else begin
      cpl_valid_q <= cpl_valid;
    end
    cpl_group_q <= cpl_group;
  end

  // completion check
  assign cpl_entry = cpl_group_q[ENTRY_BITS-1:0];
  assign cpl_live = cpl_group_q[7] & allocated[cpl_entry] & launched[cpl_entry]
                  & (generation[cpl_entry] == cpl_group_q[6]);
  assign cpl_count = counter[cpl_entry];
  assign cpl_accept = cpl_valid_q & cpl_live;
  assign cpl_release = cpl_accept & (cpl_count[7:1] == 7'd0);
  assign decremented = cpl_count - 8'd1;

  always_comb begin
    for (int e = 0; e < SHARED_ENTRIES; e++) begin
      decrement[e] = cpl_accept & (cpl_entry == ENTRY_BITS'(e));
      release_entry[e] = cpl_release & (cpl_entry == ENTRY_BITS'(e));
      launch_mark[e] = read_first & (head_entry == ENTRY_BITS'(e));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      launched <= '0;
      generation <= '0;
      free_count <= 7'(SHARED_ENTRIES);
      credit_return <= 1'b0;
      cpl_error <= 1'b0;
    end else begin
      allocated <= (allocated | allocate) & ~release_entry;
      launched <= (launched | launch_mark) & ~release_entry;
      generation <= generation ^ release_entry;
      free_count <= free_count - 7'(arrival_valid) + 7'(cpl_release);
      credit_return <= cpl_release;
      cpl_error <= cpl_valid_q & ~cpl_live;
    end
  end

  // counters
  for (genvar e = 0; e < SHARED_ENTRIES; e++) begin : gen_counter
    wgc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (allocate[e] | decrement[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_gclk[e])
    );

    logic [7:0] held;

    always_ff @(posedge counter_gclk[e]) begin
      if (rst) begin
        held <= '0;
      end else if (allocate[e]) begin
        held <= allocate_count;
      end else begin
        held <= decremented;
      end
    end

    assign counter[e] = held;
  end

endmodule
