// Launch queue and burst reads of a bin bank. Closed bins wait in a FIFO whose head sits in its own
// register, so the launch request, the head fields and the first read address come straight from
// flops. A burst reads its slots through the bin's chunk list, one read for every read_first or
// read_issue, and hands each chunk back to the free list with the read of its last used slot.
module wgc_bank_burst
  import wgc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // closed bins from the fill loop
  input  logic                                    push,
  input  logic [CHUNKS_PER_BIN-1:0][3:0]          push_chunks,
  input  logic [5:0]                              push_length,
  input  logic [7:0]                              push_node,
  input  logic                                    push_trace,
  output logic                                    push_space,
  output logic                                    idle,
  output logic                                    crowded,

  // central launch unit
  input  logic                                    read_first,
  input  logic                                    read_issue,
  output logic                                    launch_request,
  output logic [7:0]                              launch_node,
  output logic [5:0]                              launch_length,
  output logic                                    launch_trace,
  output logic                                    launch_next_valid,
  output logic [7:0]                              launch_next_node,
  output logic [5:0]                              launch_next_length,
  output logic                                    launch_next_trace,

  // record store read port and chunk release
  output logic                                    read_enable,
  output logic [6:0]                              read_addr,
  output logic                                    release_valid,
  output logic [3:0]                              release_chunk
);

  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [CHUNKS_PER_BIN-1:0][3:0] chunks;
    logic [5:0]                     length;
    logic [7:0]                     node;
    logic                           trace;
  } launch_entry_t;

  launch_entry_t                 push_entry;
  launch_entry_t                 head;
  launch_entry_t [SLOTS-1:0]     slots;
  logic                          head_open;
  logic                          head_load;
  logic                          head_from_slots;
  logic                          slot_write;
  logic                          slot_read;
  logic [SLOT_BITS-1:0]          slot_write_index;
  logic [SLOT_BITS-1:0]          slot_read_index;
  logic [SLOT_BITS:0]            slot_count;
  logic                          slot_empty;
  logic                          head_gclk;
  logic [SLOTS-1:0]              slot_gclk;

  logic [CHUNKS_PER_BIN-1:0][3:0] burst_chunks;
  logic [5:0]                    burst_length;
  logic [5:0]                    next_index;
  logic [6:0]                    next_addr;
  logic                          next_frees;
  logic                          burst_pending;
  logic [5:0]                    following_index;
  logic                          burst_gclk;

  assign push_entry.chunks = push_chunks;
  assign push_entry.length = push_length;
  assign push_entry.node = push_node;
  assign push_entry.trace = push_trace;

  // queue control
  assign slot_empty = (slot_count == '0);
  assign head_open = !launch_request || read_first;
  assign head_load = head_open && (push || !slot_empty);
  assign head_from_slots = !slot_empty;
  assign slot_read = head_open && !slot_empty;
  assign slot_write = push && !(head_open && slot_empty);
  assign push_space = !(launch_request && (slot_count == (SLOT_BITS + 1)'(SLOTS)));
  assign idle = !launch_request && !burst_pending;
  assign crowded = (slot_count >= (SLOT_BITS + 1)'(SLOTS / 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_request <= 1'b0;
      slot_write_index <= '0;
      slot_read_index <= '0;
      slot_count <= '0;
    end else begin
      if (head_open) begin
        launch_request <= !slot_empty || push;
      end
      if (slot_write) begin
        slot_write_index <= slot_write_index + SLOT_BITS'(1);
      end
      if (slot_read) begin
        slot_read_index <= slot_read_index + SLOT_BITS'(1);
      end
      slot_count <= slot_count + (SLOT_BITS + 1)'(slot_write) - (SLOT_BITS + 1)'(slot_read);
    end
  end

  // queue storage
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    wgc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write && (slot_write_index == SLOT_BITS'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_gclk[s])
    );

    launch_entry_t slot_q;

    always_ff @(posedge slot_gclk[s]) begin
      slot_q <= push_entry;
    end

    assign slots[s] = slot_q;
  end

  // head register
  wgc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (head_from_slots) begin
      head <= slots[slot_read_index];
    end else begin
      head <= push_entry;
    end
  end

  assign launch_node = head.node;
  assign launch_length = head.length;
  assign launch_trace = head.trace;

  // second entry, which becomes the head at the edge after read_first
  assign launch_next_valid = !slot_empty;
  assign launch_next_node = slots[slot_read_index].node;
  assign launch_next_length = slots[slot_read_index].length;
  assign launch_next_trace = slots[slot_read_index].trace;

  // read port
  // The first read of a burst comes from the head register and every later one from next_addr,
  // so read_first and read_issue, which arrive late from the central unit, only steer a 2:1 select.
  assign read_enable = read_first || read_issue;
  assign read_addr = read_first ? {head.chunks[0], 3'd0} : next_addr;
  assign release_valid = read_first ? (head.length == 6'd1) : (read_issue && next_frees);
  assign release_chunk = read_first ? head.chunks[0] : next_addr[6:3];

  // burst state
  assign following_index = next_index + 6'd1;

  wgc_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (burst_gclk)
  );

  always_ff @(posedge burst_gclk) begin
    if (read_first) begin
      burst_chunks <= head.chunks;
      burst_length <= head.length;
      next_index <= 6'd1;
      next_addr <= {head.chunks[0], 3'd1};
      next_frees <= (head.length == 6'd2);
    end else begin
      next_index <= following_index;
      next_addr <= {burst_chunks[following_index[4:3]], following_index[2:0]};
      next_frees <= (following_index[2:0] == 3'd7) || (following_index + 6'd1 == burst_length);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_pending <= 1'b0;
    end else if (read_first) begin
      burst_pending <= (head.length != 6'd1);
    end else if (read_issue) begin
      burst_pending <= (following_index != burst_length);
    end
  end

  // launch protocol of the central unit
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_first |-> (launch_request && !burst_pending));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_issue |-> (burst_pending && !read_first));

endmodule
