// Arrival crossbar: grants the ports' candidates onto the arrival trunk station.
// Each bank has a round-robin arbiter that grants up to two ports per cycle while it holds
// credits, and the shared input has one arbiter that grants one broadcast record per cycle.
// A port offers either its coalescing or its broadcast candidate in a cycle; when both wait, the
// two take turns. Slot p of the station carries the record granted to port p.
module wgc_arrival
  import wgc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // candidates of the ingress ports
  input  logic [NUM_PORTS-1:0]          coal_valid,
  input  arrival_t [NUM_PORTS-1:0]      coal_entry,
  input  logic [NUM_PORTS-1:0][3:0]     coal_bank,
  input  logic [NUM_PORTS-1:0]          bcast_valid,
  input  arrival_t [NUM_PORTS-1:0]      bcast_entry,
  output logic [NUM_PORTS-1:0]          coal_take,
  output logic [NUM_PORTS-1:0]          bcast_take,

  // credits back from the banks and the shared input
  input  logic [NUM_BANKS-1:0]          bank_credit_return,
  input  logic                          shared_credit_return,

  // trunk station
  output logic [NUM_PORTS-1:0]          station_valid,
  output arrival_t [NUM_PORTS-1:0]      station_entry,
  output logic [NUM_PORTS-1:0][3:0]     station_bank,
  output logic [NUM_PORTS-1:0]          station_broadcast
);

  localparam int CREDIT_BITS = $clog2(ARRIVAL_DEPTH + 1);
  localparam int SHARED_BITS = $clog2(SHARED_ENTRIES + 1);

  // Port q is served before port p when it comes first counting upwards from the pointer.
  function automatic logic served_before(input logic [1:0] q, input logic [1:0] p, input logic [1:0] pointer);
    logic [1:0] distance_q;
    logic [1:0] distance_p;
    distance_q = q - pointer;
    distance_p = p - pointer;
    served_before = (distance_q < distance_p);
  endfunction

  function automatic logic [3:0] lowest_one(input logic [3:0] value);
    lowest_one = value & (~value + 4'd1);
  endfunction

  logic [NUM_BANKS-1:0][CREDIT_BITS-1:0] bank_credit;
  logic [NUM_BANKS-1:0][1:0]             bank_pointer;
  logic [NUM_BANKS-1:0]                  allow_one;
  logic [NUM_BANKS-1:0]                  allow_two;
  logic [SHARED_BITS-1:0]                shared_credit;
  logic [1:0]                            bcast_pointer;
  logic [NUM_PORTS-1:0]                  bcast_turn;

  logic [NUM_PORTS-1:0]                  offer_coal;
  logic [NUM_PORTS-1:0]                  offer_bcast;
  logic                                  shared_available;
  logic [SHARED_BITS-1:0]                shared_after_return;
  logic                                  bcast_granted;

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]   bank_grant;
  logic [NUM_BANKS-1:0][1:0]             bank_spent;
  logic [NUM_BANKS-1:0][CREDIT_BITS-1:0] credit_after_return;
  logic [NUM_BANKS-1:0][1:0]             bank_pointer_next;
  logic [NUM_BANKS-1:0]                  bank_granted;
  logic [1:0]                            bcast_pointer_next;

  logic [NUM_PORTS-1:0]                  station_load;
  logic [NUM_PORTS-1:0]                  station_gclk;

  // port offers
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_bcast[p] = bcast_valid[p] && shared_available && (bcast_turn[p] || !coal_valid[p]);
      offer_coal[p] = coal_valid[p] && !offer_bcast[p];
    end
  end

  // bank arbiters
  // A port is granted by its bank when it is the first requester in the bank's round-robin order
  // and the bank has a credit, or the second one and the bank has two. The order terms depend on
  // the pointers alone, so only the requests are late.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      allow_one[b] = (bank_credit[b] != '0);
      allow_two[b] = (bank_credit[b][CREDIT_BITS-1:1] != '0);
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_request[b][p] = offer_coal[p] && (coal_bank[p] == 4'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [3:0] earlier;
        logic       none_earlier;
        logic       one_earlier;

        for (int q = 0; q < NUM_PORTS; q++) begin
          earlier[q] = (q != p) && bank_request[b][q] && served_before(2'(q), 2'(p), bank_pointer[b]);
        end
        none_earlier = (earlier == 4'd0);
        one_earlier = (earlier == lowest_one(earlier)) && !none_earlier;
        bank_grant[b][p] = bank_request[b][p] && ((none_earlier && allow_one[b]) || (one_earlier && allow_two[b]));
      end
    end
  end

  always_comb begin
    coal_take = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      coal_take = coal_take | bank_grant[b];
    end
  end

  // credits spent and the next pointer of each bank
  // The port after the last one granted goes first next time.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [1:0] port;

      bank_granted[b] = (bank_grant[b] != 4'd0);
      bank_spent[b] = (bank_grant[b] == lowest_one(bank_grant[b])) ? {1'b0, bank_granted[b]} : 2'd2;
      bank_pointer_next[b] = bank_pointer[b];
      for (int k = 0; k < NUM_PORTS; k++) begin
        port = bank_pointer[b] + 2'(k);
        if (bank_grant[b][port]) begin
          bank_pointer_next[b] = port + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_after_return[b] = bank_credit[b] + CREDIT_BITS'(bank_credit_return[b]);
    end
  end

  // broadcast arbiter
  always_comb begin
    bcast_pointer_next = bcast_pointer;
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic first;

      first = offer_bcast[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q != p && offer_bcast[q] && served_before(2'(q), 2'(p), bcast_pointer)) begin
          first = 1'b0;
        end
      end
      bcast_take[p] = first;
      if (first) begin
        bcast_pointer_next = 2'(p) + 2'd1;
      end
    end
  end

  // credits and pointers
  // shared_available is kept in a flop of its own, so that the port offers start from flops.
  assign bcast_granted = (bcast_take != 4'd0);
  assign shared_after_return = shared_credit + SHARED_BITS'(shared_credit_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_credit[b] <= CREDIT_BITS'(ARRIVAL_DEPTH);
        bank_pointer[b] <= 2'd0;
      end
      shared_credit <= SHARED_BITS'(SHARED_ENTRIES);
      shared_available <= 1'b1;
      bcast_pointer <= 2'd0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_credit[b] <= credit_after_return[b] - CREDIT_BITS'(bank_spent[b]);
        if (bank_granted[b]) begin
          bank_pointer[b] <= bank_pointer_next[b];
        end
      end
      if (bcast_granted) begin
        shared_credit <= shared_after_return - SHARED_BITS'(1);
      end else begin
        shared_credit <= shared_after_return;
      end
      shared_available <= (shared_after_return > SHARED_BITS'(1)) || (shared_after_return == SHARED_BITS'(1) && !bcast_granted);
      bcast_pointer <= bcast_pointer_next;
    end
  end

  // coalescing and broadcast candidates of a port take turns
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_turn <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (bcast_take[p]) begin
          bcast_turn[p] <= 1'b0;
        end else if (coal_take[p] && bcast_valid[p]) begin
          bcast_turn[p] <= 1'b1;
        end
      end
    end
  end

  // trunk station
  // The data select uses the offer rather than the grant, because a port that offers its
  // broadcast candidate cannot be granted its coalescing one in the same cycle.
  assign station_load = coal_take | bcast_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= '0;
      station_broadcast <= '0;
    end else begin
      station_valid <= station_load;
      station_broadcast <= bcast_take;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_station
    wgc_clock_gate u_station_gate (
      .clk         (clk),
      .enable      (station_load[p]),
      .test_enable (scan_en),
      .gated_clk   (station_gclk[p])
    );

    arrival_t   entry_q;
    logic [3:0] bank_q;

    always_ff @(posedge station_gclk[p]) begin
      if (offer_bcast[p]) begin
        entry_q <= bcast_entry[p];
      end else begin
        entry_q <= coal_entry[p];
      end
      bank_q <= coal_bank[p];
    end

    assign station_entry[p] = entry_q;
    assign station_bank[p] = bank_q;
  end

endmodule
