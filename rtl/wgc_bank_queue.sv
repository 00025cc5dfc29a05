// Arrival queue of a bin bank: takes up to two records a cycle from the trunk station and hands them
// to the fill loop in arrival order. Entries alternate between an even and an odd half, so each half
// has a single write source (the first or second record of the cycle, by write pointer parity).
// The node, parameters and trace bit of the head sit in their own arrival register, loaded at edge 4
// straight from the station when the queue is empty, so the fill loop starts at a flop. The record
// data of the head is read through a one-hot select, because it only goes to the record store.
module wgc_bank_queue
  import wgc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // trunk station
  input  logic [NUM_PORTS-1:0]      station_valid,
  input  arrival_t [NUM_PORTS-1:0]  station_entry,
  input  logic [NUM_PORTS-1:0][3:0] station_bank,
  input  logic [NUM_PORTS-1:0]      station_broadcast,

  // head entry for the fill loop
  input  logic                      head_take,
  output logic                      head_valid,
  output logic                      head_trace,
  output logic [13:0]               head_param,
  output logic [7:0]                head_node,
  output logic [63:0]               head_record
);

  localparam int INDEX_BITS = $clog2(ARRIVAL_DEPTH);
  localparam int COUNT_BITS = $clog2(ARRIVAL_DEPTH + 1);

  function automatic logic [INDEX_BITS-1:0] following(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(ARRIVAL_DEPTH - 1)) begin
      following = '0;
    end else begin
      following = index + INDEX_BITS'(1);
    end
  endfunction

  function automatic logic [NUM_PORTS-1:0] lowest_one(input logic [NUM_PORTS-1:0] value);
    lowest_one = value & (~value + NUM_PORTS'(1));
  endfunction

  function automatic arrival_t select_entry(input logic [NUM_PORTS-1:0] one_hot,
                                            input arrival_t [NUM_PORTS-1:0] entries);
    select_entry = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      select_entry = select_entry | (entries[p] & {ARRIVAL_BITS{one_hot[p]}});
    end
  endfunction

  logic [NUM_PORTS-1:0]     mine;
  logic [NUM_PORTS-1:0]     first_slot;
  logic [NUM_PORTS-1:0]     second_slot;
  logic                     has_first;
  logic                     has_second;
  logic [NUM_PORTS-1:0]     even_slot;
  logic [NUM_PORTS-1:0]     odd_slot;
  arrival_t                 even_data;
  arrival_t                 odd_data;

  logic [INDEX_BITS-1:0]    write_index;
  logic [INDEX_BITS-1:0]    second_index;
  logic [INDEX_BITS-1:0]    third_index;
  logic [ARRIVAL_DEPTH-1:0] head_select;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_next;
  logic [ARRIVAL_DEPTH-1:0] entry_write;
  arrival_t [ARRIVAL_DEPTH-1:0] entries;
  logic [ARRIVAL_DEPTH-1:0] entry_gclk;
  logic                     first_trace;
  logic [13:0]              first_param;
  logic [7:0]               first_node;
  arrival_t                 next_entry;
  arrival_t                 head_entry;
  logic                     head_more;
  logic                     arrival_load;
  logic                     arrival_gclk;

  // records for this bank
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      mine[p] = station_valid[p] && !station_broadcast[p] && (station_bank[p] == 4'(BANK));
    end
  end

  assign first_slot = lowest_one(mine);
  assign second_slot = lowest_one(mine & ~first_slot);
  assign has_first = (mine != '0);
  assign has_second = (second_slot != '0);

  // write data of each half
  assign even_slot = write_index[0] ? second_slot : first_slot;
  assign odd_slot = write_index[0] ? first_slot : second_slot;
  assign even_data = select_entry(even_slot, station_entry);
  assign odd_data = select_entry(odd_slot, station_entry);

  // The indices wrap at the depth, which need not be a power of two. The depth must be even,
  // so that the halves keep their parity across the wrap.
  assign second_index = following(write_index);
  assign third_index = following(second_index);

  always_comb begin
    for (int e = 0; e < ARRIVAL_DEPTH; e++) begin
      entry_write[e] = (has_first && (write_index == INDEX_BITS'(e)))
                    || (has_second && (second_index == INDEX_BITS'(e)));
    end
  end

  // pointers and count
  assign count_next = count + COUNT_BITS'(has_first) + COUNT_BITS'(has_second) - COUNT_BITS'(head_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      head_select <= ARRIVAL_DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (has_second) begin
        write_index <= third_index;
      end else if (has_first) begin
        write_index <= second_index;
      end
      if (head_take) begin
        head_select <= {head_select[ARRIVAL_DEPTH-2:0], head_select[ARRIVAL_DEPTH-1]};
      end
      count <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  // entries
  for (genvar e = 0; e < ARRIVAL_DEPTH; e++) begin : g_entry
    wgc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk[e])
    );

    arrival_t entry_q;

    always_ff @(posedge entry_gclk[e]) begin
      if (e % 2 == 0) begin
        entry_q <= even_data;
      end else begin
        entry_q <= odd_data;
      end
    end

    assign entries[e] = entry_q;
  end

  // record data of the head, and the entry behind it
  always_comb begin
    head_entry = '0;
    next_entry = '0;
    for (int e = 0; e < ARRIVAL_DEPTH; e++) begin
      head_entry = head_entry | (entries[e] & {ARRIVAL_BITS{head_select[e]}});
      next_entry = next_entry | (entries[(e + 1) % ARRIVAL_DEPTH] & {ARRIVAL_BITS{head_select[e]}});
    end
  end

  assign head_record = head_entry.record;

  // arrival register
  // It takes the entry behind the head when the head leaves and a second one is waiting, else the
  // first record of this cycle, which lands at the head position.
  assign first_trace = write_index[0] ? odd_data.trace : even_data.trace;
  assign first_param = write_index[0] ? odd_data.param : even_data.param;
  assign first_node = write_index[0] ? odd_data.node : even_data.node;
  assign head_more = (count > COUNT_BITS'(1));
  assign arrival_load = head_take || (!head_valid && has_first);

  wgc_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_load),
    .test_enable (scan_en),
    .gated_clk   (arrival_gclk)
  );

  always_ff @(posedge arrival_gclk) begin
    if (head_more) begin
      head_trace <= next_entry.trace;
      head_param <= next_entry.param;
      head_node <= next_entry.node;
    end else begin
      head_trace <= first_trace;
      head_param <= first_param;
      head_node <= first_node;
    end
  end

  // The credits of the arrival crossbar bound the queue; a write beyond the depth is a credit fault.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (32'(count) + 32'(has_first) + 32'(has_second) - 32'(head_take)) <= ARRIVAL_DEPTH);

endmodule
