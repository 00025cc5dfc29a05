// Bin bank: gathers the records of up to BINS nodes into bins, writes them to the bank's record
// store and launches each closed bin as one burst. The fill loop runs in a single cycle from the head
// of the arrival queue: it matches the node against the open bins, takes the slot from the bin's chunk
// list and fill level, and updates the fill level together with precomputed "next record fills the
// bin" and "next record starts a chunk" flags, so a record of the same node in the next cycle sees the
// new count. One bin closes a cycle at most: a full close goes first, then an eviction, then an age
// close, then a drain close.
module wgc_bank
  import wgc_pkg::*;
#(
  parameter int BANK = 0,
  parameter int BINS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      age_tick,

  // trunk station
  input  logic [NUM_PORTS-1:0]      station_valid,
  input  arrival_t [NUM_PORTS-1:0]  station_entry,
  input  logic [NUM_PORTS-1:0][3:0] station_bank,
  input  logic [NUM_PORTS-1:0]      station_broadcast,
  output logic                      credit_return,

  // central launch unit
  input  logic                      read_first,
  input  logic                      read_issue,
  output logic                      launch_request,
  output logic                      launch_urgent,
  output logic [7:0]                launch_node,
  output logic [5:0]                launch_length,
  output logic                      launch_trace,
  output logic                      launch_next_valid,
  output logic [7:0]                launch_next_node,
  output logic [5:0]                launch_next_length,
  output logic                      launch_next_trace,
  output logic [63:0]               read_data,

  // trace events
  output logic                      trace_fill,
  output logic                      trace_close,
  output logic                      trace_full
);

  function automatic logic [BINS-1:0] lowest_bin(input logic [BINS-1:0] value);
    lowest_bin = value & (~value + BINS'(1));
  endfunction

  function automatic logic [CHUNKS_PER_BANK-1:0] lowest_chunk(input logic [CHUNKS_PER_BANK-1:0] value);
    lowest_chunk = value & (~value + CHUNKS_PER_BANK'(1));
  endfunction

  function automatic logic [4:0] count_chunks(input logic [CHUNKS_PER_BANK-1:0] value);
    count_chunks = '0;
    for (int c = 0; c < CHUNKS_PER_BANK; c++) begin
      count_chunks = count_chunks + 5'(value[c]);
    end
  endfunction

  function automatic logic [3:0] encode_chunk(input logic [CHUNKS_PER_BANK-1:0] one_hot);
    encode_chunk = '0;
    for (int c = 0; c < CHUNKS_PER_BANK; c++) begin
      encode_chunk = encode_chunk | (4'(c) & {4{one_hot[c]}});
    end
  endfunction

  // arrival head
  logic                                      head_valid;
  logic                                      head_trace;
  bin_param_t                                head_param;
  logic [7:0]                                head_node;
  logic [63:0]                               head_record;

  // bin table
  logic [BINS-1:0]                           bin_open;
  logic [BINS-1:0][BINS-1:0]                 bin_older;
  logic [BINS-1:0][7:0]                      bin_node;
  logic [BINS-1:0][5:0]                      bin_limit;
  logic [BINS-1:0][7:0]                      bin_age_limit;
  logic [BINS-1:0][7:0]                      bin_age;
  logic [BINS-1:0][5:0]                      bin_fill;
  logic [BINS-1:0]                           bin_last;
  logic [BINS-1:0]                           bin_need_chunk;
  logic [BINS-1:0][CHUNKS_PER_BIN-1:0][3:0]  bin_chunks;
  logic [BINS-1:0][3:0]                      bin_chunk;
  logic [BINS-1:0]                           bin_traced;

  // free list
  logic [CHUNKS_PER_BANK-1:0]                free_chunks;
  logic [CHUNKS_PER_BANK-1:0]                alloc_one_hot;
  logic [3:0]                                alloc_chunk;
  logic                                      chunk_ready;
  logic                                      release_valid;
  logic [3:0]                                release_chunk;

  // fill loop
  logic [BINS-1:0]                           match;
  logic                                      hit;
  logic                                      hit_need_chunk;
  logic                                      hit_last;
  logic                                      any_free;
  logic [BINS-1:0]                           start_select;
  logic                                      start_last;
  logic                                      take_hit;
  logic                                      take_new;
  logic                                      take;
  logic                                      use_chunk;
  logic                                      close_full;
  logic                                      evict;
  logic [BINS-1:0]                           bin_fill_take;
  logic [BINS-1:0]                           bin_start;

  // closes
  logic [BINS-1:0]                           age_due;
  logic [BINS-1:0]                           oldest;
  logic                                      drain;
  logic [BINS-1:0]                           close_select;

  // bin contents after this cycle's record
  logic [BINS-1:0][5:0]                      view_fill;
  logic [BINS-1:0][CHUNKS_PER_BIN-1:0][3:0]  view_chunks;
  logic [BINS-1:0][7:0]                      view_node;
  logic [BINS-1:0]                           view_traced;
  logic [BINS-1:0]                           next_last;
  logic [BINS-1:0]                           next_need_chunk;
  logic [BINS-1:0][3:0]                      next_chunk;

  // launch queue
  logic                                      push;
  logic [CHUNKS_PER_BIN-1:0][3:0]            push_chunks;
  logic [5:0]                                push_length;
  logic [7:0]                                push_node;
  logic                                      push_trace;
  logic                                      push_space;
  logic                                      burst_idle;
  logic                                      burst_crowded;

  // record store
  logic                                      write_enable;
  logic [6:0]                                write_addr;
  logic                                      read_enable;
  logic [6:0]                                read_addr;
  logic [63:0]                               store_read_data;
  logic                                      read_pending;
  logic                                      read_data_gclk;

  // arrival queue
  wgc_bank_queue #(
    .BANK (BANK)
  ) u_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .station_valid     (station_valid),
    .station_entry     (station_entry),
    .station_bank      (station_bank),
    .station_broadcast (station_broadcast),
    .head_take         (take),
    .head_valid        (head_valid),
    .head_trace        (head_trace),
    .head_param        (head_param),
    .head_node         (head_node),
    .head_record       (head_record)
  );

  // free chunk
  assign alloc_one_hot = lowest_chunk(free_chunks);
  assign alloc_chunk = encode_chunk(alloc_one_hot);
  assign chunk_ready = (free_chunks != '0);

  // bin match
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      match[i] = bin_open[i] && (bin_node[i] == head_node);
    end
  end

  assign hit = (match != '0);
  assign hit_need_chunk = ((match & bin_need_chunk) != '0);
  assign hit_last = ((match & bin_last) != '0);
  assign any_free = (bin_open != {BINS{1'b1}});
  assign start_select = lowest_bin(~bin_open);
  assign start_last = (head_param.limit == 6'd1);

  // take the head record
  // A record that needs a chunk when none is free waits. With at most four chunks a bin and no more
  // than four bins, some closed bin then still holds a chunk, so a read will return one.
  assign take_hit = head_valid && hit && (!hit_need_chunk || chunk_ready) && (!hit_last || push_space);
  assign take_new = head_valid && !hit && any_free && chunk_ready && (!start_last || push_space);
  assign take = take_hit || take_new;
  assign use_chunk = take_new || (take_hit && hit_need_chunk);
  assign close_full = (take_hit && hit_last) || (take_new && start_last);

  // A record of a new node that finds every entry open evicts the oldest bin and opens its own bin
  // in the freed entry a cycle later.
  assign evict = head_valid && !hit && !any_free && push_space;

  assign bin_fill_take = match & {BINS{take_hit}};
  assign bin_start = start_select & {BINS{take_new}};

  // age and order
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      age_due[i] = bin_open[i] && (bin_age_limit[i] != 8'd0) && (bin_age[i] >= bin_age_limit[i]);
      oldest[i] = bin_open[i];
      for (int j = 0; j < BINS; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] && (!bin_open[j] || bin_older[i][j]);
        end
      end
    end
  end

  // Drain close: the launch side is idle and the free list is (nearly) empty, so we launch the oldest
  // bin early. This staggers bins that fill side by side, and their reads start before the pool runs dry.
  // More than two bins can hold the whole store, so the close comes while a bin's worth of chunks is
  // still free, for the arrivals behind a burst that then waits for a lane. It fires only while the open
  // bins hold at least three quarters of the store; below that every bin closes full, aged or evicted.
  // Two bins hold at most half the store and never reach either condition; they keep the empty-list
  // term, and with it the netlist of the laid-out configurations.
  localparam bit WIDE_BANK = (BINS > 2);

  logic store_low;

  if (WIDE_BANK) begin : g_store_low
    assign store_low = (count_chunks(free_chunks) <= 5'(CHUNKS_PER_BIN));
  end else begin : g_store_empty
    assign store_low = !chunk_ready;
  end

  assign drain = store_low && burst_idle && (bin_open != '0);

  // close select
  // A bin that closes by age in the cycle it takes a record closes with that record in it, so a node
  // whose records keep arriving still sees its age close.
  always_comb begin
    if (close_full) begin
      close_select = bin_fill_take | bin_start;
    end else if (evict) begin
      close_select = oldest;
    end else if (push_space && (age_due != '0)) begin
      close_select = lowest_bin(age_due);
    end else if (push_space && drain) begin
      close_select = oldest;
    end else begin
      close_select = '0;
    end
  end

  // bin contents after the record
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      logic [1:0] chunk_index;

      chunk_index = bin_start[i] ? 2'd0 : bin_fill[i][4:3];
      view_chunks[i] = bin_chunks[i];
      if (bin_start[i] || (bin_fill_take[i] && bin_need_chunk[i])) begin
        view_chunks[i][chunk_index] = alloc_chunk;
        next_chunk[i] = alloc_chunk;
      end else begin
        next_chunk[i] = bin_chunk[i];
      end

      if (bin_start[i]) begin
        view_fill[i] = 6'd1;
        view_node[i] = head_node;
        view_traced[i] = head_trace;
        next_last[i] = (head_param.limit == 6'd1) || (head_param.limit == 6'd2);
        next_need_chunk[i] = 1'b0;
      end else begin
        view_fill[i] = bin_fill[i] + 6'(bin_fill_take[i]);
        view_node[i] = bin_node[i];
        view_traced[i] = bin_traced[i] || (bin_fill_take[i] && head_trace);
        next_last[i] = ((bin_fill[i] + 6'd2) >= bin_limit[i]);
        next_need_chunk[i] = (bin_fill[i][2:0] == 3'd7);
      end
    end
  end

  // closed bin into the launch queue
  assign push = (close_select != '0);

  always_comb begin
    push_chunks = '0;
    push_length = '0;
    push_node = '0;
    push_trace = 1'b0;
    for (int i = 0; i < BINS; i++) begin
      push_chunks = push_chunks | (view_chunks[i] & {(CHUNKS_PER_BIN * 4){close_select[i]}});
      push_length = push_length | (view_fill[i] & {6{close_select[i]}});
      push_node = push_node | (view_node[i] & {8{close_select[i]}});
      push_trace = push_trace | (view_traced[i] && close_select[i]);
    end
  end

  // bin state
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_open <= '0;
      bin_older <= '0;
    end else begin
      bin_open <= (bin_open | bin_start) & ~close_select;
      for (int i = 0; i < BINS; i++) begin
        for (int j = 0; j < BINS; j++) begin
          if (i == j) begin
            bin_older[i][j] <= 1'b0;
          end else if (bin_start[j]) begin
            bin_older[i][j] <= 1'b1;
          end else if (bin_start[i]) begin
            bin_older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // bin fields
  for (genvar i = 0; i < BINS; i++) begin : g_bin
    logic                           start_gclk;
    logic                           fill_gclk;
    logic                           age_gclk;
    logic [7:0]                     node_q;
    logic [5:0]                     limit_q;
    logic [7:0]                     age_limit_q;
    logic [7:0]                     age_q;
    logic [5:0]                     fill_q;
    logic                           last_q;
    logic                           need_chunk_q;
    logic [CHUNKS_PER_BIN-1:0][3:0] chunks_q;
    logic [3:0]                     chunk_q;
    logic                           traced_q;

    wgc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (bin_start[i]),
      .test_enable (scan_en),
      .gated_clk   (start_gclk)
    );

    always_ff @(posedge start_gclk) begin
      node_q <= head_node;
      limit_q <= record_limit(head_param.limit);
      age_limit_q <= head_param.age_limit;
    end

    wgc_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (bin_start[i] || bin_fill_take[i]),
      .test_enable (scan_en),
      .gated_clk   (fill_gclk)
    );

    always_ff @(posedge fill_gclk) begin
      fill_q <= view_fill[i];
      last_q <= next_last[i];
      need_chunk_q <= next_need_chunk[i];
      chunks_q <= view_chunks[i];
      chunk_q <= next_chunk[i];
      traced_q <= view_traced[i];
    end

    wgc_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (bin_start[i] || (age_tick && bin_open[i])),
      .test_enable (scan_en),
      .gated_clk   (age_gclk)
    );

    always_ff @(posedge age_gclk) begin
      if (bin_start[i]) begin
        age_q <= 8'd0;
      end else if (age_q != 8'hff) begin
        age_q <= age_q + 8'd1;
      end
    end

    assign bin_node[i] = node_q;
    assign bin_limit[i] = limit_q;
    assign bin_age_limit[i] = age_limit_q;
    assign bin_age[i] = age_q;
    assign bin_fill[i] = fill_q;
    assign bin_last[i] = last_q;
    assign bin_need_chunk[i] = need_chunk_q;
    assign bin_chunks[i] = chunks_q;
    assign bin_chunk[i] = chunk_q;
    assign bin_traced[i] = traced_q;
  end

  // free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_chunks <= '1;
    end else begin
      free_chunks <= (free_chunks & ~(alloc_one_hot & {CHUNKS_PER_BANK{use_chunk}}))
                   | ((CHUNKS_PER_BANK'(1) << release_chunk) & {CHUNKS_PER_BANK{release_valid}});
    end
  end

  // event flops
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      trace_fill <= 1'b0;
      trace_close <= 1'b0;
      trace_full <= 1'b0;
    end else begin
      credit_return <= take;
      trace_fill <= take && head_trace;
      trace_close <= push && push_trace;
      trace_full <= push && push_trace && close_full;
    end
  end

  // launch queue and burst reads
  wgc_bank_burst u_burst (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push           (push),
    .push_chunks    (push_chunks),
    .push_length    (push_length),
    .push_node      (push_node),
    .push_trace     (push_trace),
    .push_space     (push_space),
    .idle           (burst_idle),
    .crowded        (burst_crowded),
    .read_first     (read_first),
    .read_issue     (read_issue),
    .launch_request (launch_request),
    .launch_node    (launch_node),
    .launch_length  (launch_length),
    .launch_trace   (launch_trace),
    .launch_next_valid  (launch_next_valid),
    .launch_next_node   (launch_next_node),
    .launch_next_length (launch_next_length),
    .launch_next_trace  (launch_next_trace),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .release_valid  (release_valid),
    .release_chunk  (release_chunk)
  );

  // Lane priority
  // With more than two bins the banks' bursts differ widely in length, and plain round-robin over
  // bursts starves a bank of short ones. A bank whose arrival head waits, or with three closed bins
  // waiting, goes ahead of the others in the launch unit's order. Two bins do not need it.
  if (WIDE_BANK) begin : g_urgent
    assign launch_urgent = (head_valid && !take) || burst_crowded;
  end else begin : g_not_urgent
    assign launch_urgent = 1'b0;
  end

  // record store
  assign write_enable = take;

  always_comb begin
    write_addr = '0;
    for (int i = 0; i < BINS; i++) begin
      write_addr[2:0] = write_addr[2:0] | (bin_fill[i][2:0] & {3{match[i]}});
      write_addr[6:3] = write_addr[6:3] | (bin_chunk[i] & {4{match[i]}});
    end
    if (use_chunk) begin
      write_addr[6:3] = alloc_chunk;
    end
  end

  wgc_sram_bank u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (head_record),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (store_read_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  wgc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_data_gclk)
  );

  always_ff @(posedge read_data_gclk) begin
    read_data <= store_read_data;
  end

endmodule
