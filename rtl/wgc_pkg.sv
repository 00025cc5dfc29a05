// Shared sizes and record formats of the coalescer
package wgc_pkg;

  localparam int NUM_PORTS = 4;
  localparam int NUM_BANKS = 16;
  localparam int NUM_LANES = 4;
  localparam int NUM_REQUESTERS = NUM_BANKS + 1;
  localparam int SHARED_REQUESTER = NUM_BANKS;

  // Record store of a bank: 16 chunks of 8 slots
  localparam int SLOTS_PER_BANK = 128;
  localparam int CHUNK_SLOTS = 8;
  localparam int CHUNKS_PER_BANK = SLOTS_PER_BANK / CHUNK_SLOTS;
  localparam int MAX_RECORDS = 32;
  localparam int CHUNKS_PER_BIN = MAX_RECORDS / CHUNK_SLOTS;

  // Arrival queue of a bank, arrival register included; equal to the credits per bank
  localparam int ARRIVAL_DEPTH = 6;

  // Shared input store
  localparam int SHARED_ENTRIES = 64;

  // Scan chains: 31 in the core domain, 1 in the fabric domain
  localparam int SCAN_CHAINS = 32;

  // Launch modes of the node-table word
  localparam logic [1:0] MODE_DISABLED = 2'd0;
  localparam logic [1:0] MODE_COALESCE = 2'd1;
  localparam logic [1:0] MODE_BROADCAST = 2'd2;

  // Record as it leaves the lookup register and crosses the arrival trunk.
  // For a broadcast record, param holds the fan-out in its low 8 bits;
  // otherwise it holds the record limit and the age limit.
  typedef struct packed {
    logic        trace;
    logic [13:0] param;
    logic [7:0]  node;
    logic [63:0] record;
  } arrival_t;

  typedef struct packed {
    logic [5:0] limit;
    logic [7:0] age_limit;
  } bin_param_t;

  localparam int ARRIVAL_BITS = $bits(arrival_t);

  // Bank number of a node
  function automatic logic [3:0] bank_of(input logic [7:0] node);
    bank_of = node[3:0] ^ node[7:4];
  endfunction

  // Effective record limit, 1 to 32, of a node-table field
  function automatic logic [5:0] record_limit(input logic [5:0] field);
    if (field == 6'd0 || field > 6'd32) begin
      record_limit = 6'd32;
    end else begin
      record_limit = field;
    end
  endfunction

endpackage
