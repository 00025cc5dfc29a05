// Lane output queue at the east pins. The head is the lane output register; the slots behind it
// hold what arrives while the lane is stalled. The launch credits of the lane bound the number of
// records held, so the queue never overflows and the station is never stalled.
module wgc_launch_queue
  import wgc_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          port_hold,
  input  logic          scan_en,

  // from the readout station
  input  logic          in_valid,
  input  logic [63:0]   in_record,
  input  logic [7:0]    in_node,
  input  logic [7:0]    in_group,
  input  logic          in_last,
  input  logic          in_trace,

  // lane port
  output logic          lane_valid,
  input  logic          lane_ready,
  output logic [63:0]   lane_record,
  output logic [7:0]    lane_node,
  output logic [7:0]    lane_group,
  output logic          lane_last,

  // a record left the lane at the last edge
  output logic          taken,
  // the head loads the first record of a traced burst at this edge
  output logic          trace_load
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int ENTRY_BITS = 64 + 8 + 8 + 1 + 1;

  logic [ENTRY_BITS-1:0]                 in_entry;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]      slot;
  logic [SLOTS-1:0]                      slot_gclk;
  logic [POINTER_BITS-1:0]               write_pointer;
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [COUNT_BITS-1:0]                 count;

  logic                                  slots_empty;
  logic                                  head_free;
  logic                                  head_load;
  logic                                  push;
  logic                                  pop;
  logic [ENTRY_BITS-1:0]                 slot_out;
  logic [ENTRY_BITS-1:0]                 head_entry;
  logic                                  head_trace;
  logic                                  head_gclk;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SLOTS - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + 1'b1;
    end
  endfunction

  assign in_entry = {in_trace, in_last, in_group, in_node, in_record};

  // queue control
  assign slots_empty = (count == '0);
  assign head_free = ~lane_valid | lane_ready;
  assign head_load = head_free & (~slots_empty | in_valid);
  assign pop = head_free & ~slots_empty;
  assign push = in_valid & ~(head_free & slots_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // slots
  // The incoming record is written into the slot at the write pointer even when it goes straight
  // to the head, so that the slot clock gates do not wait for lane_ready. That slot is free then.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    wgc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_gclk[i])
    );

    logic [ENTRY_BITS-1:0] held;

    always_ff @(posedge slot_gclk[i]) begin
      held <= in_entry;
    end

    assign slot[i] = held;
  end

  // head, the lane output register
  always_comb begin
    slot_out = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_out = slot_out | (slot[i] & {ENTRY_BITS{read_pointer == POINTER_BITS'(i)}});
    end
  end

  assign head_entry = slots_empty ? in_entry : slot_out;
  assign head_trace = head_entry[ENTRY_BITS-1];
  assign trace_load = head_load & head_trace;

  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      lane_valid <= 1'b0;
    end else if (head_free) begin
      lane_valid <= ~slots_empty | in_valid;
    end
  end

  wgc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_gclk)
  );

  // Node, group and last are reset so that no lane output is unknown after reset.
  always_ff @(posedge head_gclk) begin
    lane_record <= head_entry[63:0];
    if (rst) begin
      lane_node <= '0;
      lane_group <= '0;
      lane_last <= 1'b0;
    end else begin
      lane_node <= head_entry[71:64];
      lane_group <= head_entry[79:72];
      lane_last <= head_entry[80];
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= lane_valid & lane_ready;
    end
  end

endmodule
