// Round-robin launch arbiter, one grant per free lane in a cycle.
// The eligible requesters are put in round-robin order as two halves (those at or after the
// pointer, then those below it), and a parallel prefix count gives each its rank in that order.
// The free lanes, lowest first, take ranks 0 to 3, and the pointer moves past the last grant.
// With URGENT_FIRST the urgent requesters take the same two halves ahead of the others.
// A requester passed over in WAIT_LIMIT grant cycles joins them until it is granted. It then waits
// at most 16 more grant cycles, because each one that skips it grants only requesters between the
// pointer and it, and the pointer moves past them.
module wgc_launch_arbiter
  import wgc_pkg::*;
#(
  parameter bit URGENT_FIRST = 1'b0
) (
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic [NUM_REQUESTERS-1:0]                     eligible,
  input  logic [NUM_REQUESTERS-1:0]                     urgent,
  input  logic [NUM_LANES-1:0]                          lane_free,
  output logic [NUM_LANES-1:0][NUM_REQUESTERS-1:0]      grant
);

  localparam int RING_BITS = 2 * NUM_REQUESTERS;
  localparam int WAIT_LIMIT = 31;
  localparam int ORDER_BITS = URGENT_FIRST ? 2 * RING_BITS : RING_BITS;
  localparam int LEVELS = $clog2(ORDER_BITS);

  // Sum of two counts held as thermometer codes (bit j: at least j+1), saturating at four.
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    count_add[0] = a[0] | b[0];
    count_add[1] = a[1] | b[1] | (a[0] & b[0]);
    count_add[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    count_add[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
  endfunction

  // Inclusive prefix counts, Kogge-Stone
  function automatic logic [ORDER_BITS-1:0][3:0] prefix_counts(input logic [ORDER_BITS-1:0] bits);
    logic [ORDER_BITS-1:0][3:0] level_in;
    logic [ORDER_BITS-1:0][3:0] level_out;
    for (int i = 0; i < ORDER_BITS; i++) begin
      level_in[i] = {3'b000, bits[i]};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < ORDER_BITS; i++) begin
        if (i >= (1 << level)) begin
          level_out[i] = count_add(level_in[i], level_in[i - (1 << level)]);
        end else begin
          level_out[i] = level_in[i];
        end
      end
      level_in = level_out;
    end
    prefix_counts = level_in;
  endfunction

  // requesters at or after the pointer
  logic [NUM_REQUESTERS-1:0]                 after_pointer;

  logic [ORDER_BITS-1:0]                     order;
  logic [ORDER_BITS-1:0][3:0]                counts;
  logic [ORDER_BITS-1:0][3:0]                ahead;
  logic [3:0][ORDER_BITS-1:0]                rank_select;
  logic [3:0][NUM_REQUESTERS-1:0]            pick;
  logic [NUM_LANES-1:0][1:0]                 lane_rank;
  logic [3:0]                                free_count;

  logic [NUM_REQUESTERS-1:0]                 granted;
  logic [RING_BITS-1:0]                      granted_order;
  logic [RING_BITS-1:0]                      later_granted;
  logic [NUM_REQUESTERS-1:0]                 last_grant;
  logic                                      passed;
  logic [NUM_REQUESTERS-1:0]                 after_pointer_next;

  // waits of requesters passed over
  if (URGENT_FIRST) begin : g_wait
    logic [NUM_REQUESTERS-1:0]       front;
    logic [NUM_REQUESTERS-1:0]       waited;
    logic [NUM_REQUESTERS-1:0][4:0]  skips;

    for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : g_requester
      assign waited[r] = (skips[r] == 5'(WAIT_LIMIT));

      always_ff @(posedge clk) begin
        if (rst || granted[r] || !eligible[r]) begin
          skips[r] <= '0;
        end else if ((granted != '0) && !waited[r]) begin
          skips[r] <= skips[r] + 5'd1;
        end
      end
    end

    // round-robin order
    assign front = urgent | waited;
    assign order = {eligible & ~front & ~after_pointer, eligible & ~front & after_pointer,
                    eligible & front & ~after_pointer, eligible & front & after_pointer};
  end else begin : g_order
    assign order = {eligible & ~after_pointer, eligible & after_pointer};
  end

  assign counts = prefix_counts(order);

  // count of requesters ahead of each one
  always_comb begin
    ahead[0] = 4'b0000;
    for (int i = 1; i < ORDER_BITS; i++) begin
      ahead[i] = counts[i - 1];
    end
  end

  always_comb begin
    for (int i = 0; i < ORDER_BITS; i++) begin
      rank_select[0][i] = order[i] & ~ahead[i][0];
      rank_select[1][i] = order[i] & ahead[i][0] & ~ahead[i][1];
      rank_select[2][i] = order[i] & ahead[i][1] & ~ahead[i][2];
      rank_select[3][i] = order[i] & ahead[i][2] & ~ahead[i][3];
    end
    for (int j = 0; j < 4; j++) begin
      pick[j] = rank_select[j][NUM_REQUESTERS-1:0];
      for (int part = 1; part < ORDER_BITS / NUM_REQUESTERS; part++) begin
        pick[j] = pick[j] | rank_select[j][part * NUM_REQUESTERS +: NUM_REQUESTERS];
      end
    end
  end

  // free lanes take the picks in lane order
  always_comb begin
    free_count = 4'b0000;
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_rank[k] = free_count[1:0];
      grant[k] = lane_free[k] ? pick[lane_rank[k]] : '0;
      free_count = free_count + {3'b000, lane_free[k]};
    end
  end

  // last requester granted in round-robin order
  always_comb begin
    granted = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      granted = granted | grant[k];
    end
    granted_order = {granted & ~after_pointer, granted & after_pointer};
    later_granted[RING_BITS-1] = 1'b0;
    for (int i = RING_BITS - 2; i >= 0; i--) begin
      later_granted[i] = later_granted[i + 1] | granted_order[i + 1];
    end
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      last_grant[r] = (granted_order[r] & ~later_granted[r])
                    | (granted_order[r + NUM_REQUESTERS] & ~later_granted[r + NUM_REQUESTERS]);
    end
    passed = 1'b0;
    for (int r = 0; r < NUM_REQUESTERS; r++) begin
      after_pointer_next[r] = passed;
      passed = passed | last_grant[r];
    end
  end

  // pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      after_pointer <= '1;
    end else if (|granted_order) begin
      after_pointer <= after_pointer_next;
    end
  end

endmodule
