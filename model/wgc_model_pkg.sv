// Reference model of the coalescer as seen at its ports and registers
package wgc_model_pkg;

  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int BANKS = 16;
  localparam int NODES = 256;
  localparam int SHARED_ENTRIES = 64;
  localparam int MAX_LIMIT = 32;

  // Launch modes
  localparam int MODE_DISABLED = 0;
  localparam int MODE_COALESCE = 1;
  localparam int MODE_BROADCAST = 2;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h400;
  localparam logic [11:0] ADDR_AGE_TICK = 12'h404;
  localparam logic [11:0] ADDR_STATUS = 12'h408;
  localparam logic [11:0] ADDR_CPL_ERRORS = 12'h40C;
  localparam logic [11:0] ADDR_DROPPED = 12'h410;
  localparam logic [11:0] ADDR_TRACE_CTRL = 12'h420;
  localparam logic [11:0] ADDR_TRACE_STATUS = 12'h424;
  localparam logic [11:0] ADDR_TRACE_INGRESS = 12'h428;
  localparam logic [11:0] ADDR_TRACE_FILL = 12'h42C;
  localparam logic [11:0] ADDR_TRACE_CLOSE = 12'h430;
  localparam logic [11:0] ADDR_TRACE_LANE = 12'h434;
  localparam logic [11:0] ADDR_CYCLE = 12'h438;

  localparam logic [31:0] ID_VALUE = 32'h5747_4301;
  localparam logic [31:0] AGE_TICK_RESET = 32'h0000_0040;

  function automatic int bank_of(int node);
    return (node & 15) ^ ((node >> 4) & 15);
  endfunction

  function automatic int word_mode(logic [31:0] word);
    int mode = int'(word[1:0]);
    return (mode == 3) ? MODE_DISABLED : mode;
  endfunction

  function automatic int word_limit(logic [31:0] word);
    int limit = int'(word[7:2]);
    return (limit == 0 || limit > MAX_LIMIT) ? MAX_LIMIT : limit;
  endfunction

  function automatic int word_age_limit(logic [31:0] word);
    return int'(word[15:8]);
  endfunction

  function automatic int word_fanout(logic [31:0] word);
    int fanout = int'(word[23:16]);
    return (fanout == 0) ? 1 : fanout;
  endfunction

  function automatic logic [31:0] node_word(int mode, int limit, int age_limit, int fanout);
    logic [31:0] word;
    word = '0;
    word[1:0] = mode[1:0];
    word[7:2] = limit[5:0];
    word[15:8] = age_limit[7:0];
    word[23:16] = fanout[7:0];
    return word;
  endfunction

  // Bench record layout: port, reset epoch, node, random bits, sequence number per port
  function automatic logic [63:0] make_record(int port, int epoch, int node, int noise, int unsigned seq);
    return {port[1:0], epoch[5:0], node[7:0], noise[15:0], seq};
  endfunction

  function automatic longint record_key(logic [63:0] record);
    return {30'd0, record[63:62], record[31:0]};
  endfunction

  // One accepted record and what the model allows for it
  class wgc_record;
    int port;
    int node;
    logic [63:0] data;
    longint accept_cycle;
    bit may_coalesce;
    bit may_broadcast;
    bit may_drop;
    int limit_min;
    int limit_max;
    int fanout;
  endclass

  // One launch as seen on a lane
  class wgc_burst;
    int lane;
    int node;
    int group;
    longint index;
    longint start_cycle;
    longint end_cycle;
    bit done;
    wgc_record records[$];
  endclass

  class wgc_model;

    int errors;
    int quiet;
    longint cycle;
    int epoch;

    // registers
    logic [31:0] table_word[NODES];
    logic [31:0] table_old[NODES];
    bit table_pending[NODES];
    logic [31:0] age_tick;
    int dropped_min;
    int dropped_max;
    int cpl_errors;
    logic [31:0] trace_ctrl;

    // accepted records by port and node, and by key
    wgc_record expected[PORTS * NODES][$];
    wgc_record by_key[longint];
    int outstanding_coalesce;
    int outstanding_broadcast;

    // launches
    wgc_burst lane_burst[LANES];
    wgc_burst started[longint];
    longint launch_base;
    longint retire_index;
    wgc_burst burst_log[$];
    bit keep_log;
    int bursts_total;
    int bursts_partial;
    longint records_launched;
    longint records_accepted;
    bit broadcast_order_strict;
    int broadcast_this_cycle[PORTS * NODES];

    // set while the bench holds every lane inside a coalescing burst, so that no entry can launch
    bit launches_held;

    // shared input
    bit entry_live[SHARED_ENTRIES];
    bit entry_gen[SHARED_ENTRIES];
    int entry_count[SHARED_ENTRIES];
    int entry_node[SHARED_ENTRIES];
    int live_entries;
    longint broadcast_launched;
    longint completions_good;

    function new();
      errors = 0;
      quiet = 0;
      cycle = 0;
      epoch = 1;
      keep_log = 0;
      broadcast_order_strict = 0;
      launches_held = 0;
      reset_state();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    // Core reset: every core register, table, bin and entry returns to its reset state
    function void reset_state();
      for (int n = 0; n < NODES; n++) begin
        table_word[n] = '0;
        table_old[n] = '0;
        table_pending[n] = 0;
      end
      age_tick = AGE_TICK_RESET;
      dropped_min = 0;
      dropped_max = 0;
      cpl_errors = 0;
      trace_ctrl = '0;
      for (int q = 0; q < PORTS * NODES; q++) begin
        expected[q].delete();
        broadcast_this_cycle[q] = 0;
      end
      by_key.delete();
      outstanding_coalesce = 0;
      outstanding_broadcast = 0;
      for (int k = 0; k < LANES; k++) begin
        lane_burst[k] = null;
      end
      started.delete();
      launch_base = 0;
      retire_index = 0;
      for (int e = 0; e < SHARED_ENTRIES; e++) begin
        entry_live[e] = 0;
        entry_gen[e] = 0;
        entry_count[e] = 0;
        entry_node[e] = 0;
      end
      live_entries = 0;
    endfunction

    // Records that were in flight at a core reset may be lost, but what was
    // launched before it must still be a real record in its order.
    function void core_reset();
      foreach (started[index]) begin
        retire(started[index], 1);
      end
      reset_state();
      epoch = (epoch % 63) + 1;
    endfunction

    // Node table
    function void table_write_begin(int node, logic [31:0] word);
      table_old[node] = table_word[node];
      table_word[node] = word;
      table_pending[node] = 1;
    endfunction

    function void table_write_end(int node);
      table_pending[node] = 0;
      table_old[node] = table_word[node];
    endfunction

    // Write answered with ERROR: it never lands
    function void table_write_revert(int node);
      table_word[node] = table_old[node];
      table_pending[node] = 0;
    endfunction

    function void count_drop_unsure();
      dropped_max = (dropped_max < 16'hFFFF) ? dropped_max + 1 : dropped_max;
    endfunction

    // Ingress acceptance at a core edge
    function void accept(int port, int node, logic [63:0] data, longint at_cycle);
      wgc_record record;
      logic [31:0] words[2];
      int choices;
      int drop_count;
      longint key;

      record = new();
      record.port = port;
      record.node = node;
      record.data = data;
      record.accept_cycle = at_cycle;
      record.limit_min = MAX_LIMIT;
      record.limit_max = 1;
      record.fanout = 1;
      words[0] = table_word[node];
      words[1] = table_pending[node] ? table_old[node] : table_word[node];
      choices = 2;
      drop_count = 0;
      for (int w = 0; w < choices; w++) begin
        case (word_mode(words[w]))
          MODE_COALESCE: begin
            record.may_coalesce = 1;
            if (word_limit(words[w]) < record.limit_min) record.limit_min = word_limit(words[w]);
            if (word_limit(words[w]) > record.limit_max) record.limit_max = word_limit(words[w]);
          end
          MODE_BROADCAST: begin
            record.may_broadcast = 1;
            record.fanout = word_fanout(words[w]);
          end
          default: begin
            record.may_drop = 1;
            drop_count++;
          end
        endcase
      end
      if (record.may_coalesce && record.may_broadcast) begin
        fail($sformatf("bench fault: node %0d changed between coalescing and broadcasting with records in flight", node));
      end
      if (record.may_broadcast && words[0] != words[1] && word_fanout(words[0]) != word_fanout(words[1])) begin
        fail($sformatf("bench fault: fan-out of node %0d changed with records in flight", node));
      end
      records_accepted++;
      if (record.may_drop) begin
        dropped_max = (dropped_max < 16'hFFFF) ? dropped_max + 1 : dropped_max;
        if (!record.may_coalesce && !record.may_broadcast) begin
          dropped_min = (dropped_min < 16'hFFFF) ? dropped_min + 1 : dropped_min;
          return;
        end
      end
      key = record_key(data);
      if (by_key.exists(key)) begin
        fail($sformatf("bench fault: record key %0h reused", key));
      end
      by_key[key] = record;
      expected[port * NODES + node].push_back(record);
      if (record.may_broadcast) begin
        outstanding_broadcast++;
      end else begin
        outstanding_coalesce++;
      end
    endfunction

    // Remove a launched record from its queue.  In lossy mode the records
    // ahead of it are taken as lost, in any mode it may stand anywhere, and
    // otherwise only records whose fate was open (a mode write around their
    // lookup) may be skipped.
    function void take(wgc_record record, bit lossy, string where, bit any = 0);
      int queue_index = record.port * NODES + record.node;
      int position = -1;
      for (int i = 0; i < expected[queue_index].size(); i++) begin
        if (expected[queue_index][i] == record) begin
          position = i;
          break;
        end
        if (!lossy && !any && !expected[queue_index][i].may_drop) begin
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("%s: record %h of port %0d node %0d out of order (expected %h)", where, record.data,
                       record.port, record.node,
                       expected[queue_index].size() > 0 ? expected[queue_index][0].data : 64'h0));
        return;
      end
      if (any) begin
        expected[queue_index].delete(position);
      end else begin
        for (int i = 0; i < position; i++) begin
          forget(expected[queue_index][0], lossy);
          void'(expected[queue_index].pop_front());
        end
        void'(expected[queue_index].pop_front());
      end
      by_key.delete(record_key(record.data));
      if (record.may_broadcast) outstanding_broadcast--;
      else outstanding_coalesce--;
      records_launched++;
    endfunction

    function void forget(wgc_record record, bit lossy);
      if (!lossy && record.may_drop) begin
        dropped_min = (dropped_min < 16'hFFFF) ? dropped_min + 1 : dropped_min;
      end
      by_key.delete(record_key(record.data));
      if (record.may_broadcast) outstanding_broadcast--;
      else outstanding_coalesce--;
    endfunction

    // A record seen on a lane
    function wgc_record lookup(int lane, logic [63:0] data, int node);
      longint key = record_key(data);
      if (int'(data[61:56]) != epoch) begin
        fail($sformatf("lane %0d: record %h is from before the last core reset", lane, data));
        return null;
      end
      if (!by_key.exists(key)) begin
        fail($sformatf("lane %0d: record %h was never accepted or was launched before", lane, data));
        return null;
      end
      if (by_key[key].data != data) begin
        fail($sformatf("lane %0d: record %h corrupted (accepted as %h)", lane, data, by_key[key].data));
        return null;
      end
      if (by_key[key].node != node) begin
        fail($sformatf("lane %0d: record %h carries node %0d, accepted for node %0d", lane, data, node,
                       by_key[key].node));
      end
      return by_key[key];
    endfunction

    int touched[$];

    function void start_cycle_batch();
      foreach (touched[i]) broadcast_this_cycle[touched[i]] = 0;
      touched.delete();
    endfunction

    // Lane transfer at a core edge; returns the group when a broadcast record was launched, else -1
    function int lane_transfer(int lane, logic [63:0] data, int node, int group, bit last);
      wgc_record record;
      wgc_burst burst;
      int queue_index;

      record = lookup(lane, data, node);

      if (lane_burst[lane] == null) begin
        if (group[7]) begin
          if (!last) fail($sformatf("lane %0d: broadcast record %h without lane_last", lane, data));
          if (record == null) return -1;
          if (!record.may_broadcast) begin
            fail($sformatf("lane %0d: record %h of a coalescing node launched as broadcast", lane, data));
            take(record, 0, "broadcast", 1);
            return -1;
          end
          queue_index = record.port * NODES + record.node;
          if (broadcast_order_strict) begin
            int position = -1;
            for (int i = 0; i < expected[queue_index].size(); i++) begin
              if (expected[queue_index][i] == record) begin
                position = i;
                break;
              end
            end
            if (position > broadcast_this_cycle[queue_index]) begin
              fail($sformatf("lane %0d: broadcast record %h overtook %0d older records of its port and node",
                             lane, data, position));
            end
            broadcast_this_cycle[queue_index]++;
            touched.push_back(queue_index);
          end
          take(record, 0, "broadcast", 1);
          broadcast_launch(group, record);
          return group;
        end
        burst = new();
        burst.lane = lane;
        burst.node = node;
        burst.group = group;
        burst.start_cycle = cycle;
        burst.index = unwrap_launch(group);
        if (started.exists(burst.index)) begin
          fail($sformatf("lane %0d: launch number %0d used twice", lane, group));
        end else begin
          started[burst.index] = burst;
        end
        while (started.exists(launch_base)) launch_base++;
        lane_burst[lane] = burst;
      end
      burst = lane_burst[lane];
      if (node != burst.node || group != burst.group) begin
        fail($sformatf("lane %0d: node or group changed inside a burst (%0d/%0h then %0d/%0h)", lane, burst.node,
                       burst.group, node, group));
      end
      if (record != null) begin
        if (!record.may_coalesce) begin
          fail($sformatf("lane %0d: record %h of a non-coalescing node in a coalescing burst", lane, data));
        end
        burst.records.push_back(record);
      end
      if (last) begin
        burst.done = 1;
        burst.end_cycle = cycle;
        lane_burst[lane] = null;
        check_burst(burst);
        retire_ready();
      end
      return -1;
    endfunction

    // Launch numbers roll over at 128; bursts in flight span far fewer
    function longint unwrap_launch(int group);
      longint offset = longint'((group - int'(launch_base % 128) + 128) % 128);
      if (offset >= 64) begin
        fail($sformatf("launch number %0d far from the next expected %0d", group, launch_base % 128));
      end
      return launch_base + offset;
    endfunction

    function void check_burst(wgc_burst burst);
      int length = burst.records.size();
      bursts_total++;
      if (length == 0) return;
      if (length > burst.records[0].limit_max) begin
        fail($sformatf("node %0d: burst of %0d records above its latched limit %0d", burst.node, length,
                       burst.records[0].limit_max));
      end
      if (length < burst.records[0].limit_min) bursts_partial++;
      if (keep_log) burst_log.push_back(burst);
    endfunction

    function void retire_ready();
      while (started.exists(retire_index) && started[retire_index].done) begin
        retire(started[retire_index], 0);
        started.delete(retire_index);
        retire_index++;
      end
    endfunction

    function void retire(wgc_burst burst, bit lossy);
      foreach (burst.records[i]) begin
        take(burst.records[i], lossy, $sformatf("launch %0d on lane %0d", burst.index, burst.lane));
      end
    endfunction

    // Shared input
    function void broadcast_launch(int group, wgc_record record);
      int entry = group & 63;
      int generation = (group >> 6) & 1;
      if (entry_live[entry]) begin
        fail($sformatf("shared entry %0d launched again before its release", entry));
      end
      if (entry_gen[entry] != generation[0]) begin
        fail($sformatf("shared entry %0d launched with generation %0d, expected %0d", entry, generation,
                       entry_gen[entry]));
        entry_gen[entry] = generation[0];
      end
      if (!entry_live[entry]) live_entries++;
      entry_live[entry] = 1;
      entry_count[entry] = record.fanout;
      entry_node[entry] = record.node;
      broadcast_launched++;
    endfunction

    // 0: decrements a live entry, 1: dropped and counted, 2: outcome depends on
    // whether an entry the lanes have not shown yet is already live
    function int completion_kind(int group);
      int entry = group & 63;
      bit generation = group[6];
      if (!group[7]) return 1;
      if (generation != entry_gen[entry]) return 1;
      if (!entry_live[entry]) return launches_held ? 1 : 2;
      return 0;
    endfunction

    function void completion(int group);
      int entry = group & 63;
      case (completion_kind(group))
        0: begin
          completions_good++;
          entry_count[entry]--;
          if (entry_count[entry] == 0) begin
            entry_live[entry] = 0;
            entry_gen[entry] = !entry_gen[entry];
            live_entries--;
          end
        end
        1: begin
          if (cpl_errors < 16'hFFFF) cpl_errors++;
        end
        default: fail($sformatf("bench fault: completion %02h sent with an open outcome", group));
      endcase
    endfunction

    function int free_entries();
      return SHARED_ENTRIES - live_entries;
    endfunction

    // Registers as read over the bus: value and the bits that are compared
    function void register_expect(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
      mask = 32'hFFFF_FFFF;
      value = '0;
      if (address < 12'h400) begin
        value = table_word[address[9:2]];
        if (table_pending[address[9:2]]) mask = ~(table_old[address[9:2]] ^ table_word[address[9:2]]);
      end else begin
        case (address)
          ADDR_ID: value = ID_VALUE;
          ADDR_AGE_TICK: value = age_tick;
          ADDR_STATUS: value = {17'd0, 7'(free_entries()), 7'd0, 1'b1};
          ADDR_CPL_ERRORS: value = cpl_errors;
          ADDR_TRACE_CTRL: begin
            value = trace_ctrl;
            mask = 32'h0000_01FF;
          end
          ADDR_DROPPED, ADDR_TRACE_STATUS, ADDR_TRACE_INGRESS, ADDR_TRACE_FILL, ADDR_TRACE_CLOSE,
          ADDR_TRACE_LANE, ADDR_CYCLE: mask = '0;
          default: value = '0;
        endcase
      end
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data);
      if (address < 12'h400) begin
        table_write_end(address[9:2]);
        return;
      end
      case (address)
        ADDR_AGE_TICK: age_tick = data & 32'h0000_FFFF;
        ADDR_CPL_ERRORS: cpl_errors = 0;
        ADDR_DROPPED: begin
          dropped_min = 0;
          dropped_max = 0;
        end
        ADDR_TRACE_CTRL: trace_ctrl = data;
        default: ;
      endcase
    endfunction

    function void check_dropped(logic [31:0] value);
      int count = int'(value[15:0]);
      if (count < dropped_min || count > dropped_max) begin
        fail($sformatf("DROPPED reads %0d, expected %0d to %0d", count, dropped_min, dropped_max));
      end
      dropped_min = count;
      dropped_max = count;
    endfunction

    // Trace: both latencies from one capture
    function bit trace_latency(logic [31:0] status, logic [31:0] ingress, logic [31:0] fill, logic [31:0] close,
                               logic [31:0] lane, output int ingress_latency, output int launch_latency);
      ingress_latency = int'(fill - ingress);
      launch_latency = int'(lane - close);
      if (status[3:0] != 4'hF) begin
        fail($sformatf("trace incomplete: TRACE_STATUS %02h", status[4:0]));
        return 0;
      end
      if (!status[4]) return 0;
      if (fill <= ingress || close < fill || lane <= close) begin
        fail($sformatf("trace out of order: ingress %0d fill %0d close %0d lane %0d", ingress, fill, close, lane));
        return 0;
      end
      return 1;
    endfunction

    function int pending_records();
      return outstanding_coalesce + outstanding_broadcast;
    endfunction

    // End of a run: every record of an enabled node was launched
    function void final_check();
      int left = 0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_burst[k] != null) fail($sformatf("lane %0d ended inside a burst", k));
      end
      if (started.size() != 0) begin
        fail($sformatf("%0d launches never completed or left a gap in the launch numbers (next %0d)",
                       started.size(), retire_index));
      end
      for (int q = 0; q < PORTS * NODES; q++) begin
        foreach (expected[q][i]) begin
          if (!expected[q][i].may_drop) begin
            left++;
            if (left <= 8) begin
              fail($sformatf("record %h of port %0d node %0d never launched", expected[q][i].data,
                             expected[q][i].port, expected[q][i].node));
            end
          end
        end
      end
      if (left > 8) fail($sformatf("%0d records never launched in all", left));
    endfunction

  endclass

endpackage
