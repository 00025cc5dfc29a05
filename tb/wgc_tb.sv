// Self-checking top-level testbench of the coalescer
`timescale 1ns / 1ps

module wgc_tb;
  import wgc_model_pkg::*;

  // Port flops hold from the fourth core edge of a core reset; in_ready
  // rises 256 to 270 edges after release, once the node tables are clear.
  // The fabric slave is in reset from its fourth edge after the pin falls to
  // its third after it rises. With scan_mode = 1 the synchronizers are
  // bypassed: both sides hold from the first edge and release at once.
  localparam int HOLD_EDGES = 4;
  localparam int FABRIC_HOLD_EDGES = 4;
  localparam int FABRIC_RELEASE_EDGES = 3;
  localparam int READY_EARLIEST = 256;
  localparam int READY_LATEST = 270;
  localparam real RESET_MIN_NS = 40.0;
  localparam int SCAN_CHAINS = 32;

  // Clocks and resets
  real core_period_ns = 1.25;
  real fabric_period_ns = 2.51;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  // Ports of the design
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [31:0] in_node;
  logic [255:0] in_record;
  logic [3:0] lane_valid;
  logic [3:0] lane_ready;
  logic [255:0] lane_record;
  logic [31:0] lane_node;
  logic [31:0] lane_group;
  logic [3:0] lane_last;
  logic cpl_valid;
  logic [7:0] cpl_group;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  wgc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_node(in_node),
    .in_record(in_record),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_record(lane_record),
    .lane_node(lane_node),
    .lane_group(lane_group),
    .lane_last(lane_last),
    .cpl_valid(cpl_valid),
    .cpl_group(cpl_group),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  wgc_model model;
  string test_name;
  int unsigned seed;
  longint unsigned random_state;

  // Random numbers of our own, so that a run repeats from its seed alone
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Clocks: the fabric period is 0.4% off so that the phase between the domains drifts
  initial begin
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37);
    forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  // Reset state seen at core and fabric edges
  int core_low_fabric_edges = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge fabric_clk) begin
    core_low_fabric_edges <= core_rst_n ? 0 : core_low_fabric_edges + 1;
    if (!fabric_rst_n) begin
      fabric_low_edges <= fabric_low_edges + 1;
      fabric_high_edges <= 0;
    end else begin
      fabric_low_edges <= 0;
      fabric_high_edges <= fabric_high_edges + 1;
    end
  end

  // The slave in fabric reset answers OKAY at once with zero data
  int core_hold_edges = HOLD_EDGES;
  int fabric_hold_edges = FABRIC_HOLD_EDGES;
  int fabric_release_edges = FABRIC_RELEASE_EDGES;

  always @(negedge fabric_clk) begin
    if (monitor_on && ((!fabric_rst_n && fabric_low_edges >= fabric_hold_edges) ||
                       (fabric_rst_n && fabric_high_edges < fabric_release_edges && fabric_high_edges > 0))) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0) begin
        fail($sformatf("AHB slave in fabric reset drives hreadyout %b hresp %b hrdata %08h", ahb_hreadyout, ahb_hresp,
                       ahb_hrdata));
      end
    end
  end

  // Bench state of the core domain
  longint cycle = 0;
  bit monitor_on = 0;
  logic [3:0] ready_seen = 4'h0;
  bit core_flushed = 0;
  int resets_seen = 0;

  // Port sources
  int src_mode[4];
  int src_left[4];
  int src_valid_pct = 100;
  int src_nodes[$];
  int port_queue[4][$];
  int unsigned port_seq[4];
  bit cur_valid[4];
  int cur_node[4];
  logic [63:0] cur_record[4];
  bit cur_taken[4];
  int broadcast_cap = SHARED_ENTRIES;
  bit random_junk = 0;
  bit verbose = 0;

  // Lanes
  int lane_ready_pct = 100;
  bit lane_hold[4];
  logic [63:0] lane_held_record[4];
  logic [7:0] lane_held_node[4];
  logic [7:0] lane_held_group[4];
  bit lane_held_last[4];
  bit lane_shown[4];
  bit watch_loads = 0;
  longint load_cycle[longint];
  longint lane_loads[4];
  longint accept_cycle_of[longint];

  // Completions
  typedef struct {
    longint due;
    longint after_accepts;
    int group;
  } completion_t;
  completion_t completions[$];
  int cpl_delay_min = 1;
  int cpl_delay_max = 1;
  int cpl_drop_pct = 0;
  int cpl_repeat_pct = 0;
  int cpl_corrupt_pct = 0;
  int cpl_depend = 0;
  bit cpl_hold = 0;
  int cpl_sent = 0;
  int cpl_leaked = 0;
  int cpl_open_skipped = 0;

  // Counters
  longint accepted_total = 0;
  longint launched_total = 0;
  longint accepted_node[256];
  longint accepted_port[4];
  longint launched_node[256];
  longint launched_coalesce = 0;

  // Eviction bookkeeping of the age_partial run
  bit track_open = 0;
  int open_order[$];
  int evicted[$];
  bit check_oldest = 0;

  int errors_bench = 0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic int broadcast_exported();
    int count = model.outstanding_broadcast + model.live_entries;
    for (int p = 0; p < 4; p++) begin
      if (cur_valid[p] && !cur_taken[p] && word_mode(model.table_word[cur_node[p]]) == MODE_BROADCAST) count++;
    end
    return count;
  endfunction

  function automatic int next_node(int port);
    int node;
    if (port_queue[port].size() > 0) return port_queue[port].pop_front();
    if (random_junk) return random_range(0, 255);
    if (src_mode[port] == 0 || src_left[port] == 0 || src_nodes.size() == 0) return -1;
    if (!chance(src_valid_pct)) return -1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      node = src_nodes[random32() % src_nodes.size()];
      if (word_mode(model.table_word[node]) != MODE_BROADCAST || broadcast_exported() < broadcast_cap) begin
        if (src_left[port] > 0) src_left[port]--;
        return node;
      end
    end
    return -1;
  endfunction

  // Core cycle: everything is decided at the falling edge, for the rising edge that follows
  always @(negedge core_clk) begin
    cycle++;
    model.cycle = cycle;
    model.start_cycle_batch();

    // reset
    if (!core_rst_n && core_low_edges >= core_hold_edges && !core_flushed) begin
      core_flushed = 1;
      monitor_on = 1;
      model.core_reset();
      completions.delete();
      for (int p = 0; p < 4; p++) begin
        cur_valid[p] = 0;
        cur_taken[p] = 0;
      end
      for (int k = 0; k < 4; k++) lane_hold[k] = 0;
      open_order.delete();
    end
    if (core_rst_n) core_flushed = 0;

    if (monitor_on && (core_low_edges >= core_hold_edges || (core_high_edges > 0 && core_high_edges < READY_EARLIEST))) begin
      if (in_ready != 4'h0) fail($sformatf("in_ready %b while the core is in reset or clearing its tables", in_ready));
    end
    if (core_high_edges == 1) ready_seen = 4'h0;
    ready_seen |= in_ready;
    if (monitor_on && core_high_edges == READY_LATEST + 1 && ready_seen != 4'hF) begin
      fail($sformatf("in_ready %b still low %0d edges after core reset release", ~ready_seen, READY_LATEST));
    end
    if (monitor_on && core_low_edges >= core_hold_edges && lane_valid != 4'h0) begin
      fail($sformatf("lane_valid %b while the core is in reset", lane_valid));
    end

    ingress_step();
    lane_step();
    completion_step();
  end

  function automatic void ingress_step();
    for (int p = 0; p < 4; p++) begin
      if (cur_taken[p] || random_junk) begin
        cur_valid[p] = 0;
        cur_taken[p] = 0;
      end
      if (!cur_valid[p] && (!random_junk || chance(50))) begin
        int node = next_node(p);
        if (node >= 0) begin
          cur_valid[p] = 1;
          cur_node[p] = node;
          cur_record[p] = make_record(p, model.epoch, node, int'(random32()), port_seq[p]);
          port_seq[p]++;
        end
      end
      in_valid[p] = cur_valid[p];
      in_node[8*p+:8] = cur_valid[p] ? cur_node[p][7:0] : 8'(random32());
      in_record[64*p+:64] = cur_valid[p] ? cur_record[p] : {random32(), random32()};
      if (cur_valid[p] && in_ready[p] && monitor_on) begin
        cur_taken[p] = 1;
        accepted_total++;
        accepted_node[cur_node[p]]++;
        accepted_port[p]++;
        model.accept(p, cur_node[p], cur_record[p], cycle);
        if (verbose) $display("cycle %0d port %0d takes node %0d record %h", cycle, p, cur_node[p], cur_record[p]);
        if (watch_loads) accept_cycle_of[record_key(cur_record[p])] = cycle;
        if (track_open && !(cur_node[p] inside {open_order})) open_order.push_back(cur_node[p]);
      end
    end
  endfunction

  function automatic void lane_step();
    for (int k = 0; k < 4; k++) begin
      logic [63:0] record = lane_record[64*k+:64];
      logic [7:0] node = lane_node[8*k+:8];
      logic [7:0] group = lane_group[8*k+:8];
      bit last = lane_last[k];
      bit ready;

      if (!monitor_on) begin
        lane_ready[k] = 0;
        continue;
      end
      if (lane_hold[k] && core_rst_n) begin
        if (!lane_valid[k]) fail($sformatf("lane %0d dropped lane_valid before the transfer", k));
        else if (record != lane_held_record[k] || node != lane_held_node[k] || group != lane_held_group[k] ||
                 last != lane_held_last[k]) begin
          fail($sformatf("lane %0d changed its data while lane_valid and not lane_ready", k));
        end
      end
      if (watch_loads && lane_valid[k] && !lane_shown[k] && !load_cycle.exists(record_key(record))) begin
        load_cycle[record_key(record)] = cycle - 1;
        lane_loads[k]++;
      end
      ready = chance(lane_ready_pct);
      lane_ready[k] = ready;
      lane_hold[k] = lane_valid[k] && !ready;
      lane_shown[k] = lane_valid[k] && !ready;
      lane_held_record[k] = record;
      lane_held_node[k] = node;
      lane_held_group[k] = group;
      lane_held_last[k] = last;
      if (lane_valid[k] && ready) begin
        int launched_group;
        if (core_low_edges >= core_hold_edges) continue;
        launched_total++;
        launched_node[node]++;
        if (verbose) $display("cycle %0d lane %0d gives node %0d group %02h last %b record %h", cycle, k, node, group,
                              last, record);
        if (!group[7]) launched_coalesce++;
        if (check_oldest && !group[7] && (model.lane_burst[k] == null)) oldest_check(node);
        launched_group = model.lane_transfer(k, record, int'(node), int'(group), last);
        if (launched_group >= 0) schedule_completions(launched_group);
      end
    end
  endfunction

  // A bin that closes before it is full or aged must be the oldest open bin of its bank
  function automatic void oldest_check(int node);
    int position = -1;
    foreach (open_order[i]) begin
      if (open_order[i] == node) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("node %0d launched with no open bin", node));
      return;
    end
    for (int i = 0; i < position; i++) begin
      if (bank_of(open_order[i]) == bank_of(node)) begin
        fail($sformatf("node %0d closed while node %0d held an older open bin of bank %0d", node, open_order[i],
                       bank_of(node)));
      end
    end
    evicted.push_back(node);
    open_order.delete(position);
  endfunction

  function automatic void schedule_completions(int group);
    int entry = group & 63;
    int count = model.entry_count[entry];
    for (int i = 0; i < count; i++) begin
      completion_t completion;
      completion.group = group;
      completion.due = cycle + random_range(cpl_delay_min, cpl_delay_max);
      completion.after_accepts = accepted_total + cpl_depend;
      if (chance(cpl_drop_pct)) begin
        cpl_leaked++;
        continue;
      end
      completions.push_back(completion);
      if (chance(cpl_repeat_pct)) begin
        completion.due += random_range(1, 40);
        completions.push_back(completion);
      end
      if (chance(cpl_corrupt_pct)) begin
        case (random_range(0, 2))
          0: completion.group = group & 8'h7F;
          1: completion.group = group ^ 8'h40;
          default: completion.group = 8'h80 | int'(random32() % 128);
        endcase
        completion.due += random_range(0, 20);
        completions.push_back(completion);
      end
    end
  endfunction

  function automatic void completion_step();
    int chosen = -1;
    cpl_valid = 0;
    cpl_group = 8'(random32());
    if (!core_rst_n && core_low_edges > core_hold_edges) begin
      cpl_valid = random32() % 2;
      return;
    end
    if (!monitor_on || !core_rst_n || cpl_hold) return;
    foreach (completions[i]) begin
      if (completions[i].due <= cycle && (completions[i].after_accepts <= accepted_total || cpl_depend == 0)) begin
        if (chosen < 0 || completions[i].due < completions[chosen].due) chosen = i;
      end
    end
    if (chosen < 0) return;
    if (model.completion_kind(completions[chosen].group) == 2) begin
      cpl_open_skipped++;
      completions.delete(chosen);
      return;
    end
    cpl_valid = 1;
    cpl_group = 8'(completions[chosen].group);
    model.completion(completions[chosen].group);
    cpl_sent++;
    completions.delete(chosen);
  endfunction

  // Waiting in the core domain
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // AHB-Lite master: one transfer at a time, decided at the falling fabric edge
  int ahb_transfers = 0;
  int ahb_last_cycles = 0;
  realtime ahb_complete_time;

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'(random32());
    ahb_hwdata = random32();
  endtask

  // result: 0 OKAY, 1 ERROR, 2 cut by a fabric reset
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int result);
    bit error_first;
    int waits;
    int core_low_at_address;
    bit calm;
    result = 2;
    rdata = '0;
    @(negedge fabric_clk);
    while (fabric_rst_n && fabric_high_edges < fabric_release_edges) @(negedge fabric_clk);
    if (!fabric_rst_n) begin
      ahb_idle();
      return;
    end
    calm = core_rst_n && core_high_edges > READY_LATEST + 10;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = address;
    ahb_hburst = 3'(random32());
    ahb_hprot = 4'(random32());
    ahb_hmastlock = random32() % 2;
    forever begin
      #(fabric_period_ns / 4.0);
      if (!fabric_rst_n) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout) break;
      @(negedge fabric_clk);
    end
    @(negedge fabric_clk);
    core_low_at_address = core_low_fabric_edges;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    ahb_hwrite = random32() % 2;
    ahb_hwdata = wdata;
    error_first = 0;
    waits = 0;
    forever begin
      #(fabric_period_ns / 4.0);
      if (!fabric_rst_n) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first) fail($sformatf("AHB ERROR at %03h without its first cycle", address));
        if (!ahb_hresp && error_first) fail($sformatf("AHB ERROR at %03h ended with OKAY", address));
        rdata = ahb_hrdata;
        result = ahb_hresp ? 1 : 0;
        ahb_complete_time = $realtime + fabric_period_ns / 4.0;
        if (result == 1 && rdata != 0) fail($sformatf("AHB ERROR at %03h with hrdata %08h", address, rdata));
        break;
      end
      if (error_first && !ahb_hresp) fail($sformatf("AHB ERROR at %03h withdrawn after its first cycle", address));
      error_first = ahb_hresp;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB transfer at %03h never completed", address));
        $display("BENCH FAIL");
        $finish;
      end
      @(negedge fabric_clk);
    end
    ahb_transfers++;
    ahb_last_cycles = waits + 1;
    if (core_low_at_address >= 5 && result != 1) begin
      fail($sformatf("AHB access to %03h answered OKAY with the core %0d fabric edges into reset", address,
                     core_low_at_address));
    end
    calm = calm && core_rst_n && core_high_edges > READY_LATEST + 10;
    if (calm && waits > 16 && result == 0) fail($sformatf("AHB access to %03h took %0d wait states", address, waits));
    @(negedge fabric_clk);
    ahb_hwdata = random32();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    if (address < 12'h400) model.table_write_begin(int'(address[9:2]), data);
    ahb_transfer(1, address, data, 3'd2, unused, result);
    if (result != 0) begin
      fail($sformatf("AHB write of %08h to %03h answered %0s", data, address, result == 1 ? "ERROR" : "by a reset"));
      if (address < 12'h400) model.table_write_revert(int'(address[9:2]));
      return;
    end
    model.register_write(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    ahb_transfer(0, address, 32'h0, 3'd2, data, result);
    if (result != 0) fail($sformatf("AHB read of %03h answered %0s", address, result == 1 ? "ERROR" : "by a reset"));
  endtask

  task automatic ahb_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    ahb_read(address, data);
    model.register_expect(address, value, mask);
    if (((data ^ value) & mask) != 0) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
    end
  endtask

  task automatic set_node(int node, int mode, int limit, int age_limit, int fanout);
    ahb_write(12'(node * 4), node_word(mode, limit, age_limit, fanout));
  endtask

  // Wait for the core to leave reset and clear its tables
  task automatic wait_ready();
    logic [31:0] data;
    int result;
    for (int i = 0; i < 400; i++) begin
      ahb_transfer(0, ADDR_STATUS, 32'h0, 3'd2, data, result);
      if (result == 0 && (data & ~32'h0000_7F01) != 0 || (result == 0 && !data[0] && data != 32'h0000_4000) ||
          (result == 0 && data[14:8] > 64)) begin
        fail($sformatf("STATUS reads %08h", data));
      end
      if (result == 0 && data[0]) return;
      core_wait(8);
    end
    fail("STATUS never showed the node tables cleared");
    $display("BENCH FAIL");
    $finish;
  endtask

  // Resets
  task automatic pulse_reset(bit core, bit fabric, real length_ns);
    if (core) core_rst_n = 0;
    if (fabric) fabric_rst_n = 0;
    if (core) resets_seen++;
    if (core) completions.delete();
    #(length_ns);
    if (core) core_rst_n = 1;
    if (fabric) fabric_rst_n = 1;
  endtask

  // Start a reset at a random point of a core cycle, away from its rising edge
  task automatic reset_at_random_phase(bit core, bit fabric, real length_ns);
    @(negedge core_clk);
    #(core_period_ns * (0.05 + 0.4 * real'(random32() % 1000) / 1000.0));
    pulse_reset(core, fabric, length_ns);
  endtask

  task automatic after_core_reset();
    sources(0, 0);
    wait_sources_idle(500);
    core_wait(20);
    check_reset_values();
  endtask

  task automatic check_reset_values();
    ahb_check(ADDR_ID);
    ahb_check(ADDR_AGE_TICK);
    ahb_check(ADDR_STATUS);
    ahb_check(ADDR_CPL_ERRORS);
    ahb_check(ADDR_TRACE_CTRL);
    for (int i = 0; i < 4; i++) ahb_check(12'(random_range(0, 255) * 4));
    check_dropped();
    check_cycle_counter();
  endtask

  task automatic check_dropped();
    logic [31:0] data;
    ahb_read(ADDR_DROPPED, data);
    model.check_dropped(data);
  endtask

  // CYCLE counts the core edges since the core left reset
  task automatic check_cycle_counter();
    logic [31:0] value;
    int edges_before;
    int edges_after;
    repeat (2) begin
      edges_before = core_high_edges;
      ahb_read(ADDR_CYCLE, value);
      edges_after = core_high_edges;
      if (int'(value) < edges_before - 6 || int'(value) > edges_after) begin
        fail($sformatf("CYCLE reads %0d between %0d and %0d edges after core reset release", value, edges_before,
                       edges_after));
      end
      core_wait(random_range(10, 100));
    end
  endtask

  // Sources
  task automatic sources(int mode, int left);
    for (int p = 0; p < 4; p++) begin
      src_mode[p] = mode;
      src_left[p] = left;
    end
  endtask

  task automatic wait_sources_idle(int timeout);
    for (int i = 0; i < timeout; i++) begin
      bit busy = 0;
      for (int p = 0; p < 4; p++) begin
        if (cur_valid[p] || port_queue[p].size() > 0 || (src_mode[p] != 0 && src_left[p] != 0)) busy = 1;
      end
      if (!busy) return;
      core_wait(1);
    end
    fail("ingress ports never took the records offered");
  endtask

  // Let every open bin age out, then wait until every accepted record is launched
  task automatic drain(int timeout);
    logic [31:0] age_tick;
    sources(0, 0);
    wait_sources_idle(timeout);
    age_tick = model.age_tick;
    ahb_write(ADDR_AGE_TICK, 32'd1);
    for (int i = 0; i < timeout; i++) begin
      if (model.pending_records() == 0 && completions.size() == 0) break;
      core_wait(1);
    end
    if (model.pending_records() != 0) begin
      fail($sformatf("%0d accepted records never launched (%0d broadcast)", model.pending_records(),
                     model.outstanding_broadcast));
    end
    core_wait(20);
    ahb_write(ADDR_AGE_TICK, age_tick);
  endtask

  task automatic check_counters();
    core_wait(20);
    check_dropped();
    ahb_check(ADDR_CPL_ERRORS);
    ahb_check(ADDR_STATUS);
  endtask

  task automatic finish_run();
    drain(20000);
    check_counters();
    model.final_check();
    $display("records accepted %0d, launched %0d, bursts %0d (%0d partial), completions sent %0d",
             model.records_accepted, model.records_launched, model.bursts_total, model.bursts_partial, cpl_sent);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  function automatic int node_of_bank(int bank, int index);
    int high = index & 15;
    return (high << 4) | ((bank ^ high) & 15);
  endfunction

  // Throughput over a window: records taken at the ingress and launched on the lanes
  task automatic measure(int window, int node, output real ingress_rate, output real lane_rate);
    longint accepted_start;
    longint launched_start;
    accepted_start = (node < 0) ? accepted_total : accepted_node[node];
    launched_start = (node < 0) ? launched_total : launched_node[node];
    core_wait(window);
    ingress_rate = real'(((node < 0) ? accepted_total : accepted_node[node]) - accepted_start) / real'(window);
    lane_rate = real'(((node < 0) ? launched_total : launched_node[node]) - launched_start) / real'(window);
  endtask

  // Every bank with two nodes of limits 17 to 31 (not a multiple of 8), ten bins each, in
  // random order over the four ports. Two open bins hold at most eight of the sixteen chunks,
  // so there is no eviction or early close and every burst must have its limit.
  task automatic full_bursts_every_bank();
    int order[$];
    int partial_before = model.bursts_partial;
    int bursts_before = model.bursts_total;
    int bursts_expected = 0;

    for (int bank = 0; bank < 16; bank++) begin
      for (int i = 0; i < 2; i++) begin
        int node = node_of_bank(bank, 8 + i);
        int limit = random_range(17, 30);
        if (limit >= 24) limit++;
        set_node(node, MODE_COALESCE, limit, 0, 0);
        repeat (10 * limit) order.push_back(node);
        bursts_expected += 10;
      end
    end
    order.shuffle();
    foreach (order[i]) port_queue[i % 4].push_back(order[i]);
    lane_ready_pct = 100;
    wait_sources_idle(8000);
    for (int i = 0; i < 2000 && model.pending_records() != 0; i++) core_wait(1);
    if (model.pending_records() != 0) begin
      fail($sformatf("limits 17 to 31: %0d records never launched", model.pending_records()));
    end
    if (model.bursts_partial != partial_before) begin
      fail($sformatf("limits 17 to 31: %0d bursts launched short of the limit", model.bursts_partial - partial_before));
    end
    if (model.bursts_total - bursts_before != bursts_expected) begin
      fail($sformatf("limits 17 to 31: %0d bursts, expected %0d", model.bursts_total - bursts_before,
                     bursts_expected));
    end
  endtask

  // Round-robin at one bank: ports that keep offering records for it share its grants
  // equally, each taking one of every four grants within one when all four offer. A port
  // holds up to INGRESS_HELD records between its transfer and its grant, so counts at the
  // ingress may differ by that much more at each end of the window. Three offering ports
  // are tried as well, leaving out each port in turn over the banks.
  task automatic arrival_fairness();
    localparam int WINDOW = 200;
    localparam int INGRESS_HELD = 3;
    int tolerance = 1 + 2 * INGRESS_HELD;

    src_valid_pct = 100;
    lane_ready_pct = 100;
    for (int bank = 0; bank < 16; bank++) begin
      src_nodes.delete();
      for (int i = 0; i < 2; i++) begin
        int node = node_of_bank(bank, 14 + i);
        set_node(node, MODE_COALESCE, 32, 2, 0);
        src_nodes.push_back(node);
      end
      for (int phase = 0; phase < 2; phase++) begin
        int left_out = (phase == 0) ? -1 : bank % 4;
        longint start[4];
        longint counts[4];
        longint total = 0;
        int offering = (left_out < 0) ? 4 : 3;

        sources(1, -1);
        if (left_out >= 0) src_mode[left_out] = 0;
        core_wait(60);
        foreach (start[p]) start[p] = accepted_port[p];
        core_wait(WINDOW);
        foreach (counts[p]) begin
          counts[p] = accepted_port[p] - start[p];
          total += counts[p];
        end
        $display("bank %0d: records taken by port %0d %0d %0d %0d in %0d cycles", bank, counts[0], counts[1],
                 counts[2], counts[3], WINDOW);
        foreach (counts[p]) begin
          if (p == left_out) continue;
          if (offering * counts[p] > total + offering * tolerance || offering * counts[p] < total - offering * tolerance) begin
            fail($sformatf("bank %0d: port %0d took %0d of %0d records offered by %0d ports", bank, p, counts[p], total,
                           offering));
          end
        end
      end
    end
    sources(0, 0);
    wait_sources_idle(500);
  endtask

  // DROPPED counts every disabled record exactly and holds at 0xFFFF
  task automatic dropped_saturation();
    src_nodes.delete();
    for (int bank = 0; bank < 16; bank++) src_nodes.push_back(node_of_bank(bank, 15));
    src_valid_pct = 100;
    sources(1, 5000);
    wait_sources_idle(8000);
    core_wait(20);
    check_dropped();
    sources(1, 11500);
    wait_sources_idle(15000);
    core_wait(20);
    check_dropped();
    sources(1, 100);
    wait_sources_idle(500);
    core_wait(20);
    check_dropped();
    ahb_write(ADDR_DROPPED, 32'h0);
    check_dropped();
    src_nodes.delete();
  endtask

  // Wait until every lane shows a coalescing record that is not the last of its burst
  task automatic wait_lanes_blocked(int timeout);
    for (int i = 0; i < timeout; i++) begin
      bit blocked = 1;
      for (int k = 0; k < 4; k++) begin
        if (!lane_valid[k] || lane_group[8*k+7] || lane_last[k]) blocked = 0;
      end
      if (blocked) return;
      core_wait(1);
    end
    fail($sformatf("lanes %b never all held inside a coalescing burst", lane_valid));
  endtask

  // Completions to entries that are allocated but not launched. Every lane holds a coalescing
  // burst that it cannot finish, so no broadcast record can start its read, and a completion to
  // any entry must be dropped and counted.
  task automatic completions_before_launch(int broadcast_nodes[4]);
    int blocking[4];
    int waiting = 24;
    int free_expected;
    logic [31:0] status;

    for (int k = 0; k < 4; k++) begin
      blocking[k] = node_of_bank(4 * k + 2, 12);
      set_node(blocking[k], MODE_COALESCE, 32, 0, 0);
    end
    lane_ready_pct = 0;
    for (int k = 0; k < 4; k++) repeat (32) port_queue[k].push_back(blocking[k]);
    wait_sources_idle(500);
    wait_lanes_blocked(300);
    for (int i = 0; i < waiting; i++) port_queue[i % 4].push_back(broadcast_nodes[i % 4]);
    wait_sources_idle(500);
    core_wait(40);
    free_expected = SHARED_ENTRIES - model.live_entries - model.outstanding_broadcast;
    ahb_read(ADDR_STATUS, status);
    if (int'(status[14:8]) != free_expected) begin
      fail($sformatf("STATUS shows %0d free entries with %0d broadcast records waiting, expected %0d", status[14:8],
                     model.outstanding_broadcast, free_expected));
    end

    model.launches_held = 1;
    for (int entry = 0; entry < SHARED_ENTRIES; entry++) begin
      completion_t completion;
      completion.group = 8'h80 | (int'(model.entry_gen[entry]) << 6) | entry;
      completion.due = cycle + 1 + entry;
      completion.after_accepts = 0;
      completions.push_back(completion);
    end
    for (int i = 0; i < 200 && completions.size() != 0; i++) core_wait(1);
    core_wait(10);
    wait_lanes_blocked(1);
    ahb_check(ADDR_CPL_ERRORS);
    ahb_read(ADDR_STATUS, status);
    if (int'(status[14:8]) != free_expected) begin
      fail($sformatf("STATUS shows %0d free entries after completions to unlaunched entries, expected %0d",
                     status[14:8], free_expected));
    end
    model.launches_held = 0;
    lane_ready_pct = 100;
    drain(3000);
    check_counters();
  endtask

  // Trace with traffic on every lane. The captures must match the cycles seen at the ports,
  // counted from the same CYCLE offset as the idle traces, and untraced records set nothing.
  task automatic trace_under_load(longint cycle_offset);
    int limits[4] = '{3, 8, 19, 32};
    logic [31:0] status;
    logic [31:0] ingress;
    logic [31:0] fill;
    logic [31:0] close;
    logic [31:0] lane;
    int ingress_latency;
    int launch_latency;

    src_nodes.delete();
    for (int bank = 0; bank < 16; bank++) begin
      int node = node_of_bank(bank, 13);
      set_node(node, MODE_COALESCE, random_range(4, 32), 3, 0);
      src_nodes.push_back(node);
    end
    ahb_write(ADDR_AGE_TICK, 32'd16);
    src_valid_pct = 90;
    lane_ready_pct = 85;
    sources(1, -1);
    core_wait(200);
    for (int trial = 0; trial < 4; trial++) begin
      int node = node_of_bank(4 * trial + 1, 14);
      int port = trial;
      int limit = limits[trial];
      longint loads_before[4];
      longint key;

      set_node(node, MODE_COALESCE, limit, 0, 0);
      ahb_write(ADDR_TRACE_CTRL, 32'h100 | node);
      foreach (loads_before[k]) loads_before[k] = lane_loads[k];
      core_wait(150);
      ahb_read(ADDR_TRACE_STATUS, status);
      if (status[4:0] != 0) begin
        fail($sformatf("TRACE_STATUS %02h with no record of the traced node %0d taken", status[4:0], node));
      end
      foreach (loads_before[k]) begin
        if (lane_loads[k] == loads_before[k]) fail($sformatf("lane %0d carried nothing while the trace was armed", k));
      end

      // the first traced record opens its bin, so its load is the burst's first
      key = record_key(make_record(port, model.epoch, node, 0, port_seq[port]));
      repeat (limit) port_queue[port].push_back(node);
      for (int i = 0; i < 2000 && !(accept_cycle_of.exists(key) && load_cycle.exists(key)); i++) core_wait(1);
      core_wait(20);
      ahb_read(ADDR_TRACE_STATUS, status);
      ahb_read(ADDR_TRACE_INGRESS, ingress);
      ahb_read(ADDR_TRACE_FILL, fill);
      ahb_read(ADDR_TRACE_CLOSE, close);
      ahb_read(ADDR_TRACE_LANE, lane);
      if (!accept_cycle_of.exists(key) || !load_cycle.exists(key)) begin
        fail($sformatf("traced record of node %0d port %0d not seen at both ports", node, port));
        continue;
      end
      if (!model.trace_latency(status, ingress, fill, close, lane, ingress_latency, launch_latency)) begin
        fail($sformatf("trace of node %0d limit %0d under load shows no full close (TRACE_STATUS %02h)", node, limit,
                       status[4:0]));
        continue;
      end
      $display("node %0d port %0d limit %0d under load: ingress %0d, launch %0d", node, port, limit, ingress_latency,
               launch_latency);
      if (longint'(ingress) != accept_cycle_of[key] + cycle_offset) begin
        fail($sformatf("TRACE_INGRESS %0d, the port took the traced record at CYCLE %0d", ingress,
                       accept_cycle_of[key] + cycle_offset));
      end
      if (longint'(lane) != load_cycle[key] + cycle_offset) begin
        fail($sformatf("TRACE_LANE %0d, the traced burst reached its lane output at CYCLE %0d", lane,
                       load_cycle[key] + cycle_offset));
      end
    end
    sources(0, 0);
    wait_sources_idle(500);
    lane_ready_pct = 100;
  endtask

  // Reset bypass in scan mode: the ports close at the first edge after a reset pin falls, and
  // the slave serves a transfer at the first fabric edge after its pin rises
  task automatic scan_mode_resets();
    logic [31:0] data;
    int result;

    @(negedge core_clk);
    scan_mode = 1;
    core_hold_edges = 1;
    fabric_hold_edges = 1;
    fabric_release_edges = 0;

    // core alone, in mid-traffic
    core_wait(random_range(100, 300));
    reset_at_random_phase(1, 0, RESET_MIN_NS);
    wait_ready();
    after_core_reset();
    reset_traffic_setup();

    // fabric alone, with a read at the first fabric edge after release
    for (int i = 0; i < 3; i++) begin
      core_wait(random_range(50, 150));
      @(negedge fabric_clk);
      #(fabric_period_ns * (0.05 + 0.4 * real'(random32() % 1000) / 1000.0));
      fabric_rst_n = 0;
      #(RESET_MIN_NS);
      @(posedge fabric_clk);
      #(fabric_period_ns * (0.05 + 0.4 * real'(random32() % 1000) / 1000.0));
      fabric_rst_n = 1;
      ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, data, result);
      if (result != 0 || data != ID_VALUE) begin
        fail($sformatf("scan mode: read of ID at the first fabric edge after reset answered %0s with %08h",
                       result == 1 ? "ERROR" : "OKAY", data));
      end
      ahb_check(ADDR_AGE_TICK);
    end

    // both together
    core_wait(random_range(100, 300));
    reset_at_random_phase(1, 1, RESET_MIN_NS);
    wait_ready();
    after_core_reset();

    @(negedge core_clk);
    scan_mode = 0;
    core_hold_edges = HOLD_EDGES;
    fabric_hold_edges = FABRIC_HOLD_EDGES;
    fabric_release_edges = FABRIC_RELEASE_EDGES;
    core_wait(20);
    reset_traffic_setup();
  endtask

  // Runs

  task automatic run_workload();
    real ingress_rate;
    real lane_rate;
    for (int bank = 0; bank < 16; bank++) begin
      for (int i = 0; i < 4; i++) begin
        int node = node_of_bank(bank, 3 * i + (bank & 1));
        set_node(node, MODE_COALESCE, 8 * random_range(1, 4), 8, 0);
        src_nodes.push_back(node);
      end
    end
    src_valid_pct = 100;
    sources(1, -1);
    core_wait(400);
    measure(3000, -1, ingress_rate, lane_rate);
    $display("FIGURE records_per_cycle %0.3f", ingress_rate);
    $display("lane records per cycle over the same window %0.3f", lane_rate);
    if (ingress_rate < 3.96) fail($sformatf("workload took %0.3f records per cycle, below 3.96", ingress_rate));
    if (lane_rate < 3.90) fail($sformatf("workload launched %0.3f records per cycle", lane_rate));
    finish_run();
  endtask

  task automatic run_single_node();
    real ingress_rate;
    real lane_rate;
    real lowest = 4.0;
    int limits[3] = '{1, 2, 32};
    int node = 8'h35;
    src_nodes.push_back(node);
    foreach (limits[i]) begin
      int partial_before;
      set_node(node, MODE_COALESCE, limits[i], 4, 0);
      sources(1, -1);
      core_wait(200);
      partial_before = model.bursts_partial;
      measure(1000, node, ingress_rate, lane_rate);
      if (model.bursts_partial != partial_before) begin
        fail($sformatf("limit %0d: %0d bursts launched short of the limit", limits[i],
                       model.bursts_partial - partial_before));
      end
      $display("limit %0d: node records per cycle %0.3f taken, %0.3f launched", limits[i], ingress_rate, lane_rate);
      if (ingress_rate < lowest) lowest = ingress_rate;
      if (lane_rate < lowest) lowest = lane_rate;
      drain(5000);
    end
    $display("FIGURE node_records_per_cycle %0.3f", lowest);
    if (lowest < 0.99) fail($sformatf("single node took %0.3f records per cycle, below 0.99", lowest));
    full_bursts_every_bank();
    finish_run();
  endtask

  task automatic run_latency();
    int worst_ingress = 0;
    int worst_launch = 0;
    int limits[4] = '{1, 4, 32, 1};
    longint cycle_offset = 0;
    bit offset_known = 0;
    watch_loads = 1;
    ahb_write(ADDR_AGE_TICK, 32'd0);
    for (int trial = 0; trial < 16; trial++) begin
      int node = node_of_bank(trial, random_range(0, 15));
      int port = trial % 4;
      int limit = limits[trial % 4];
      logic [31:0] status;
      logic [31:0] ingress;
      logic [31:0] fill;
      logic [31:0] close;
      logic [31:0] lane;
      int ingress_latency;
      int launch_latency;
      logic [63:0] first_record;
      longint first_key;

      logic [63:0] traced_record;
      longint traced_key;

      // the traced record is the one that fills its bin
      set_node(node, MODE_COALESCE, limit, 0, 0);
      first_record = make_record(port, model.epoch, node, 0, port_seq[port]);
      first_key = record_key(first_record);
      for (int i = 0; i < limit - 1; i++) port_queue[port].push_back(node);
      wait_sources_idle(1000);
      core_wait(20);
      ahb_write(ADDR_TRACE_CTRL, 32'h100 | node);
      ahb_read(ADDR_TRACE_STATUS, status);
      if (status[4:0] != 0) fail($sformatf("TRACE_STATUS %02h right after arming", status[4:0]));
      traced_record = make_record(port, model.epoch, node, 0, port_seq[port]);
      traced_key = record_key(traced_record);
      port_queue[port].push_back(node);
      wait_sources_idle(1000);
      for (int i = 0; i < 500 && model.pending_records() != 0; i++) core_wait(1);
      core_wait(10);
      ahb_read(ADDR_TRACE_STATUS, status);
      ahb_read(ADDR_TRACE_INGRESS, ingress);
      ahb_read(ADDR_TRACE_FILL, fill);
      ahb_read(ADDR_TRACE_CLOSE, close);
      ahb_read(ADDR_TRACE_LANE, lane);
      if (!model.trace_latency(status, ingress, fill, close, lane, ingress_latency, launch_latency)) begin
        fail($sformatf("trace of node %0d limit %0d shows no full close (TRACE_STATUS %02h)", node, limit,
                       status[4:0]));
        continue;
      end
      $display("node %0d port %0d bank %0d limit %0d: ingress %0d, launch %0d", node, port, bank_of(node), limit,
               ingress_latency, launch_latency);
      if (ingress_latency > worst_ingress) worst_ingress = ingress_latency;
      if (launch_latency > worst_launch) worst_launch = launch_latency;

      // The trace must agree with what the ports show, and CYCLE counts every edge
      if (!accept_cycle_of.exists(traced_key) || !load_cycle.exists(first_key)) begin
        fail($sformatf("traced record %h not seen at both ports", traced_record));
      end else begin
        if (longint'(lane - ingress) != load_cycle[first_key] - accept_cycle_of[traced_key]) begin
          fail($sformatf("trace gives %0d edges from ingress to lane, the ports show %0d", int'(lane - ingress),
                         load_cycle[first_key] - accept_cycle_of[traced_key]));
        end
        if (offset_known && longint'(ingress) - accept_cycle_of[traced_key] != cycle_offset) begin
          fail($sformatf("TRACE_INGRESS %0d is %0d edges off the CYCLE count of the earlier traces", ingress,
                         longint'(ingress) - accept_cycle_of[traced_key] - cycle_offset));
        end
        cycle_offset = longint'(ingress) - accept_cycle_of[traced_key];
        offset_known = 1;
      end
    end
    $display("FIGURE ingress_latency_cycles %0d", worst_ingress);
    $display("FIGURE launch_latency_cycles %0d", worst_launch);
    if (worst_ingress > 6) fail($sformatf("ingress latency %0d above 6", worst_ingress));
    if (worst_launch > 7) fail($sformatf("launch latency %0d above 7", worst_launch));
    trace_under_load(cycle_offset);
    ahb_write(ADDR_AGE_TICK, 32'd64);
    finish_run();
  endtask

  task automatic run_backpressure();
    for (int i = 0; i < 40; i++) begin
      int node = node_of_bank(i % 16, random_range(0, 15));
      if (node inside {src_nodes}) continue;
      if (i % 10 == 9) set_node(node, random_range(0, 1) * 3, 4, 3, 0);
      else set_node(node, MODE_COALESCE, random_range(1, 33), random_range(1, 6), 0);
      src_nodes.push_back(node);
    end
    ahb_write(ADDR_AGE_TICK, 32'd16);
    for (int phase = 0; phase < 3; phase++) begin
      src_valid_pct = 50 + 25 * phase;
      lane_ready_pct = (phase == 1) ? 20 : 60;
      sources(1, -1);
      core_wait(1500);
    end
    lane_ready_pct = 100;
    src_valid_pct = 100;
    arrival_fairness();
    finish_run();
  endtask

  task automatic run_broadcast();
    int broadcast_nodes[4];
    real ingress_rate;
    real lane_rate;
    logic [31:0] status;

    for (int i = 0; i < 16; i++) begin
      int node = node_of_bank(i, 2);
      set_node(node, MODE_COALESCE, random_range(4, 32), 3, 0);
      src_nodes.push_back(node);
    end
    for (int i = 0; i < 4; i++) begin
      broadcast_nodes[i] = node_of_bank(4 * i + 1, 7);
      set_node(broadcast_nodes[i], MODE_BROADCAST, 1, 0, i);
      src_nodes.push_back(broadcast_nodes[i]);
      src_nodes.push_back(broadcast_nodes[i]);
    end
    completions_before_launch(broadcast_nodes);
    ahb_write(ADDR_AGE_TICK, 32'd8);

    // delayed, repeated, corrupted and lost completions, lanes always ready
    model.broadcast_order_strict = 1;
    cpl_delay_min = 2;
    cpl_delay_max = 80;
    cpl_repeat_pct = 5;
    cpl_corrupt_pct = 5;
    cpl_drop_pct = 1;
    src_valid_pct = 60;
    sources(1, -1);
    core_wait(1500);

    // same with random lane backpressure
    model.broadcast_order_strict = 0;
    lane_ready_pct = 60;
    core_wait(1000);
    lane_ready_pct = 100;
    drain(5000);
    check_counters();
    $display("completions sent %0d, lost on purpose %0d, skipped as open %0d", cpl_sent, cpl_leaked, cpl_open_skipped);

    // full store: completions held, one more broadcast record per port waits in its side slot
    cpl_drop_pct = 0;
    cpl_repeat_pct = 0;
    cpl_corrupt_pct = 0;
    cpl_hold = 1;
    broadcast_cap = 1000;
    for (int i = 0; i < SHARED_ENTRIES - model.live_entries; i++) port_queue[i % 4].push_back(broadcast_nodes[i % 4]);
    wait_sources_idle(2000);
    for (int i = 0; i < 500 && model.live_entries < SHARED_ENTRIES; i++) core_wait(1);
    if (model.live_entries != SHARED_ENTRIES) fail($sformatf("only %0d shared entries launched", model.live_entries));
    for (int p = 0; p < 4; p++) port_queue[p].push_back(broadcast_nodes[p]);
    wait_sources_idle(200);
    core_wait(40);
    ahb_read(ADDR_STATUS, status);
    if (status[14:8] != 0) fail($sformatf("STATUS shows %0d free entries with the store full", status[14:8]));
    src_nodes.delete();
    for (int i = 0; i < 16; i++) src_nodes.push_back(node_of_bank(i, 2));
    src_valid_pct = 100;
    sources(1, -1);
    core_wait(200);
    measure(1500, -1, ingress_rate, lane_rate);
    $display("coalescing records per cycle with the shared store full %0.3f", ingress_rate);
    if (ingress_rate < 3.96) fail($sformatf("a full shared store held coalescing traffic to %0.3f per cycle", ingress_rate));
    sources(0, 0);
    cpl_hold = 0;
    cpl_delay_max = 20;
    drain(5000);
    check_counters();

    // completions that wait for ingress progress, under the rule of 64 unreleased records
    broadcast_cap = SHARED_ENTRIES;
    for (int i = 0; i < 4; i++) begin
      src_nodes.push_back(broadcast_nodes[i]);
      src_nodes.push_back(broadcast_nodes[i]);
      src_nodes.push_back(broadcast_nodes[i]);
    end
    cpl_depend = 24;
    cpl_delay_min = 1;
    cpl_delay_max = 10;
    src_valid_pct = 70;
    sources(1, -1);
    core_wait(2000);
    sources(0, 0);
    cpl_depend = 0;
    $display("broadcast records launched %0d, completions sent %0d", model.broadcast_launched, cpl_sent);
    finish_run();
  endtask

  task automatic run_table_write();
    int node = node_of_bank(5, 3);
    int partial_before;
    int start_log;
    logic [31:0] data;
    int result;

    // limit lowered from 32 to 16 while a bin holds 20
    set_node(node, MODE_COALESCE, 32, 0, 0);
    model.keep_log = 1;
    repeat (20) port_queue[0].push_back(node);
    wait_sources_idle(200);
    core_wait(30);
    set_node(node, MODE_COALESCE, 16, 0, 0);
    for (int i = 0; i < 30; i++) begin
      port_queue[0].push_back(node);
      port_queue[1].push_back(node);
    end
    wait_sources_idle(500);
    for (int i = 0; i < 500 && model.pending_records() != 0; i++) core_wait(1);
    if (model.burst_log.size() != 4) begin
      fail($sformatf("limit change: %0d bursts, expected 4 (32, 16, 16, 16)", model.burst_log.size()));
    end else begin
      foreach (model.burst_log[i]) begin
        if (model.burst_log[i].records.size() != (i == 0 ? 32 : 16)) begin
          fail($sformatf("limit change: burst %0d holds %0d records", i, model.burst_log[i].records.size()));
        end
      end
    end
    model.keep_log = 0;

    // register map
    ahb_check(ADDR_ID);
    ahb_check(ADDR_AGE_TICK);
    ahb_write(ADDR_AGE_TICK, 32'hFFFF_0025);
    ahb_check(ADDR_AGE_TICK);
    ahb_write(ADDR_AGE_TICK, 32'd64);
    ahb_write(12'h7F0, 32'hDEAD_BEEF);
    ahb_check(12'h7F0);
    ahb_check(12'h43C);
    ahb_write(ADDR_ID, 32'h0);
    ahb_check(ADDR_ID);
    ahb_transfer(1, 12'h010, 32'h1234_5678, 3'd1, data, result);
    if (result != 1) fail("a halfword write was not answered with ERROR");
    ahb_transfer(0, ADDR_ID, 32'h0, 3'd0, data, result);
    if (result != 1) fail("a byte read was not answered with ERROR");
    ahb_check(12'h010);
    ahb_write(ADDR_TRACE_CTRL, 32'h0000_00AB);
    ahb_check(ADDR_TRACE_CTRL);
    ahb_write(ADDR_TRACE_CTRL, 32'h0);
    ahb_idle_cycles();

    // reserved bits and every field read back
    for (int i = 0; i < 8; i++) begin
      int other = node_of_bank(i, 9);
      logic [31:0] word = random32();
      word[1:0] = 2'd0;
      ahb_write(12'(other * 4), word);
      ahb_check(12'(other * 4));
    end

    // disabled nodes drop and count
    for (int i = 0; i < 8; i++) port_queue[i % 4].push_back(node_of_bank(i, 9));
    wait_sources_idle(200);
    core_wait(20);
    check_dropped();
    ahb_write(ADDR_DROPPED, 32'h0);
    check_dropped();
    dropped_saturation();

    // limit and age writes under traffic
    for (int i = 0; i < 24; i++) begin
      int other = node_of_bank(i % 16, 12 + i / 16);
      set_node(other, MODE_COALESCE, random_range(1, 32), random_range(1, 8), 0);
      src_nodes.push_back(other);
    end
    ahb_write(ADDR_AGE_TICK, 32'd8);
    src_valid_pct = 80;
    lane_ready_pct = 70;
    sources(1, -1);
    for (int i = 0; i < 60; i++) begin
      int other = src_nodes[random32() % src_nodes.size()];
      set_node(other, MODE_COALESCE, random_range(0, 63), random_range(1, 12), random_range(0, 255));
      if (i % 6 == 0) begin
        int quiet_node = node_of_bank(random_range(0, 15), 10);
        set_node(quiet_node, random_range(0, 3), random_range(1, 32), 2, 1);
        ahb_check(12'(quiet_node * 4));
      end
    end
    lane_ready_pct = 100;
    finish_run();
  endtask

  task automatic ahb_idle_cycles();
    logic [31:0] data;
    int result;
    // IDLE and BUSY transfers take no wait state and change nothing
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b01;
    ahb_haddr = ADDR_AGE_TICK;
    ahb_hwrite = 1;
    ahb_hwdata = 32'h0000_0007;
    repeat (3) begin
      #(fabric_period_ns / 4.0);
      if (!ahb_hreadyout || ahb_hresp) fail("BUSY transfer not answered OKAY at once");
      @(negedge fabric_clk);
      ahb_htrans = 2'b00;
    end
    ahb_idle();
    ahb_check(ADDR_AGE_TICK);
  endtask

  task automatic run_age_partial();
    int ages[3] = '{1, 2, 3};
    int bank = 9;
    int nodes[6];
    logic [31:0] data;

    // age launches: a bin of five records closes by age at the latched limit
    model.keep_log = 1;
    foreach (ages[i]) begin
      int node = node_of_bank(i + 2, 4);
      int tick = 20 + 10 * i;
      longint start;
      ahb_write(ADDR_AGE_TICK, tick);
      set_node(node, MODE_COALESCE, 32, ages[i], 0);
      model.burst_log.delete();
      repeat (5) port_queue[i].push_back(node);
      wait_sources_idle(100);
      start = cycle;
      for (int wait_cycles = 0; wait_cycles < 400 && model.pending_records() != 0; wait_cycles++) core_wait(1);
      if (model.burst_log.size() != 1 || model.burst_log[0].records.size() != 5) begin
        fail($sformatf("age %0d: expected one burst of 5 records, saw %0d bursts", ages[i], model.burst_log.size()));
      end else begin
        longint opened = model.burst_log[0].records[0].accept_cycle;
        longint launched = model.burst_log[0].start_cycle;
        $display("age %0d tick %0d: burst launched %0d cycles after its first record", ages[i], tick,
                 launched - opened);
        if (launched - opened < longint'((ages[i] - 1) * tick + 11) || launched - opened > longint'(ages[i] * tick + 16)) begin
          fail($sformatf("age %0d tick %0d: bin closed %0d cycles after it opened", ages[i], tick, launched - opened));
        end
      end
    end
    model.keep_log = 0;

    // eviction of the oldest bin: six nodes of one bank, one record each
    ahb_write(ADDR_AGE_TICK, 32'd64);
    for (int i = 0; i < 6; i++) begin
      nodes[i] = node_of_bank(bank, i + 1);
      set_node(nodes[i], MODE_COALESCE, 32, 250, 0);
    end
    track_open = 1;
    check_oldest = 1;
    evicted.delete();
    for (int i = 0; i < 6; i++) begin
      port_queue[i % 4].push_back(nodes[i]);
      core_wait(40);
    end
    if (evicted.size() < 2 || evicted[0] != nodes[0] || evicted[1] != nodes[1]) begin
      fail($sformatf("eviction: six nodes opened in one bank, oldest closed first expected, saw %p", evicted));
    end
    check_oldest = 0;
    track_open = 0;

    // a record that must evict while its own node keeps arriving in another bank
    for (int i = 0; i < 6; i++) port_queue[i % 4].push_back(nodes[5 - i]);
    drain(3000);

    // a bin that ages out while records of its node arrive every cycle
    ahb_write(ADDR_AGE_TICK, 32'd6);
    set_node(node_of_bank(12, 5), MODE_COALESCE, 32, 2, 0);
    set_node(node_of_bank(13, 5), MODE_COALESCE, 8, 1, 0);
    set_node(node_of_bank(12, 6), MODE_COALESCE, 24, 3, 0);
    for (int i = 0; i < 300; i++) begin
      port_queue[0].push_back(node_of_bank(12, 5));
      port_queue[1].push_back(node_of_bank(13, 5));
      port_queue[2].push_back((i % 3 == 0) ? node_of_bank(12, 6) : node_of_bank(12, 5));
    end
    lane_ready_pct = 80;
    wait_sources_idle(3000);
    lane_ready_pct = 100;
    $display("bursts %0d, %0d of them short of the limit", model.bursts_total, model.bursts_partial);
    if (model.bursts_partial == 0) fail("no bin closed by age or eviction");
    finish_run();
  endtask

  // Background traffic for the reset runs
  task automatic reset_traffic_setup();
    src_nodes.delete();
    for (int i = 0; i < 12; i++) begin
      int node = node_of_bank(i, 6);
      set_node(node, MODE_COALESCE, random_range(1, 32), 2, 0);
      src_nodes.push_back(node);
    end
    set_node(node_of_bank(14, 6), MODE_BROADCAST, 1, 0, 2);
    src_nodes.push_back(node_of_bank(14, 6));
    ahb_write(ADDR_AGE_TICK, 32'd8);
    cpl_delay_min = 5;
    cpl_delay_max = 60;
    src_valid_pct = 40;
    lane_ready_pct = 70;
    sources(1, -1);
  endtask

  // One access cut by a reset a given number of fabric cycles after its address phase
  task automatic reset_during_access(bit core, bit fabric, bit write, int delay, bit odd, bit use_register);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] reset_value;
    logic [31:0] returned;
    realtime reset_time;
    int result;
    int node = node_of_bank(15, 11);
    logic [11:0] address = use_register ? ADDR_AGE_TICK : 12'(node * 4);

    reset_value = use_register ? AGE_TICK_RESET : 32'h0;
    if (odd) ahb_read(ADDR_ID, data);
    value = {16'h0, 16'(random_range(2, 16'hFFFE))};
    if (value == AGE_TICK_RESET || value == 0) value = 32'h41;
    ahb_read(address, held);
    if (held == value) value = value ^ 32'h100;
    fork
      ahb_transfer(write, address, value, 3'd2, returned, result);
      begin
        repeat (delay) @(negedge fabric_clk);
        #(fabric_period_ns * (0.1 + 0.3 * real'(random32() % 1000) / 1000.0));
        reset_time = $realtime;
        pulse_reset(core, fabric, RESET_MIN_NS);
      end
    join
    ahb_idle();

    // an access in the first fabric cycle after the reset ends
    begin
      logic [31:0] probe;
      int probe_result;
      ahb_transfer(1, ADDR_TRACE_CTRL, 32'h0000_0033, 3'd2, probe, probe_result);
      if (core) wait_ready();
      if (probe_result == 0) model.trace_ctrl = 32'h0000_0033;
      else if (core) model.trace_ctrl = 0;
      ahb_check(ADDR_TRACE_CTRL);
    end

    // what the cut access left behind
    ahb_read(address, data);
    if (core) begin
      if (write && result == 0 && ahb_complete_time < reset_time) begin
        // answered before the reset arrived, so the reset must have wiped it
        if (data != reset_value) fail($sformatf("write done before a core reset came back: %03h reads %08h", address, data));
      end else if (write && result == 0) begin
        if (data != value && data != reset_value) fail($sformatf("write cut by a core reset: %03h reads %08h", address, data));
      end else if (data != reset_value) begin
        fail($sformatf("access answered %0s around a core reset left %03h at %08h", result == 1 ? "ERROR" : "by a reset",
                       address, data));
      end
    end else begin
      if (result == 1) fail($sformatf("access to %03h answered ERROR with the core running", address));
      if (!write && data != held) fail($sformatf("read cut by a fabric reset changed %03h to %08h", address, data));
      if (write && result == 0 && data != value) fail($sformatf("write answered OKAY did not land: %03h reads %08h", address, data));
      if (write && result == 2 && data != held && data != value) begin
        fail($sformatf("write cut by a fabric reset: %03h reads %08h", address, data));
      end
    end
    if (!write && result == 0 && returned != held && (!core || returned != reset_value)) begin
      fail($sformatf("read of %03h around a reset answered OKAY with %08h, held %08h", address, returned, held));
    end
    if (use_register) model.age_tick = data;
    else model.table_write_end(node);
    if (!use_register) model.table_word[node] = data;

    // the cut access is never replayed later
    value = {16'h0, 16'(random_range(2, 16'hFFFE))};
    ahb_write(address, value);
    core_wait(60);
    ahb_check(address);
    ahb_check(ADDR_ID);
  endtask

  task automatic reset_sweep(bit core, bit fabric, int delays);
    for (int delay = 0; delay < delays; delay++) begin
      for (int kind = 0; kind < 4; kind++) begin
        reset_during_access(core, fabric, kind[0], delay, kind[1], kind[1] ^ delay[0]);
        if (core) begin
          after_core_reset();
          reset_traffic_setup();
        end
      end
    end
  endtask

  // Length of an uncontended access in fabric cycles
  task automatic measure_access();
    logic [31:0] data;
    ahb_read(ADDR_ID, data);
    $display("AHB read takes %0d fabric cycles", ahb_last_cycles);
  endtask

  task automatic run_reset(bit core, bit fabric);
    reset_traffic_setup();
    measure_access();

    // resets alone in mid-traffic
    for (int i = 0; i < 3; i++) begin
      core_wait(random_range(100, 300));
      fork
        reset_at_random_phase(core, fabric, RESET_MIN_NS);
      join
      if (core) begin
        wait_ready();
        after_core_reset();
        reset_traffic_setup();
      end else begin
        ahb_check(ADDR_AGE_TICK);
      end
    end

    // in each cycle of a read and a write, after odd and even transfer counts
    reset_sweep(core, fabric, ahb_last_cycles + 3);
    if (core && fabric) scan_mode_resets();
    finish_run();
  endtask

  task automatic run_reset_random();
    reset_traffic_setup();
    for (int event_index = 0; event_index < 10; event_index++) begin
      int kind = random_range(0, 2);
      real length = RESET_MIN_NS + real'(random_range(0, 3) == 0 ? 0 : random_range(0, 60));
      bit core = (kind != 1);
      bit fabric = (kind != 0);
      core_wait(random_range(50, 400));
      if (chance(50)) begin
        reset_during_access(core, fabric, chance(50), random_range(0, 8), chance(50), chance(50));
      end else begin
        reset_at_random_phase(core, fabric, length);
        if (core) wait_ready();
      end
      if (core) begin
        after_core_reset();
        reset_traffic_setup();
      end
    end
    finish_run();
  endtask

  // Watchdog
  longint watchdog_cycles = 200000;
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    real period;
    model = new();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
    for (int i = 0; i < 8; i++) void'(random32());
    for (int p = 0; p < 4; p++) begin
      src_mode[p] = 0;
      src_left[p] = 0;
      port_seq[p] = 0;
      cur_valid[p] = 0;
      cur_taken[p] = 0;
      lane_hold[p] = 0;
      lane_shown[p] = 0;
      accepted_port[p] = 0;
      lane_loads[p] = 0;
    end
    for (int n = 0; n < 256; n++) begin
      accepted_node[n] = 0;
      launched_node[n] = 0;
    end
    in_valid = '0;
    in_node = '0;
    in_record = '0;
    lane_ready = '0;
    cpl_valid = 0;
    cpl_group = '0;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 0;
    ahb_idle();
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    // first reset, at the minimum length, both domains together
    core_rst_n = 0;
    fabric_rst_n = 0;
    random_junk = (test_name == "reset_random");
    #(RESET_MIN_NS + 2.0);
    random_junk = 0;
    core_rst_n = 1;
    fabric_rst_n = 1;
    wait_ready();
    check_reset_values();

    case (test_name)
      "workload": run_workload();
      "single_node": run_single_node();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "broadcast": run_broadcast();
      "table_write": run_table_write();
      "age_partial": run_age_partial();
      "reset_core": run_reset(1, 0);
      "reset_fabric": run_reset(0, 1);
      "reset_both": run_reset(1, 1);
      "reset_random": run_reset_random();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
