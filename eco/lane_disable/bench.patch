--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=reset_fabric +seed=9",
       "+test=reset_both +seed=10",
       "+test=reset_random +seed=11",
-      "+test=drain +seed=12"
+      "+test=drain,lane_disable +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/wgc_model_pkg.sv
+++ b/model/wgc_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDR_CPL_ERRORS = 12'h40C;
   localparam logic [11:0] ADDR_DROPPED = 12'h410;
   localparam logic [11:0] ADDR_CONTROL = 12'h414;
+  localparam logic [11:0] ADDR_LANE_DISABLE = 12'h418;
   localparam logic [11:0] ADDR_TRACE_CTRL = 12'h420;
   localparam logic [11:0] ADDR_TRACE_STATUS = 12'h424;
   localparam logic [11:0] ADDR_TRACE_INGRESS = 12'h428;
@@ -28,9 +29,14 @@
   localparam logic [11:0] ADDR_TRACE_LANE = 12'h434;
   localparam logic [11:0] ADDR_CYCLE = 12'h438;
 
-  localparam logic [31:0] ID_VALUE = 32'h5747_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5747_4303;
   localparam logic [31:0] AGE_TICK_RESET = 32'h0000_0040;
 
+  // States of a lane under LANE_DISABLE
+  localparam int LANE_ENABLED = 0;
+  localparam int LANE_FINISHING = 1;
+  localparam int LANE_IDLE = 2;
+
   function automatic int bank_of(int node);
     return (node & 15) ^ ((node >> 4) & 15);
   endfunction
@@ -116,6 +122,7 @@
     int cpl_errors;
     logic [31:0] trace_ctrl;
     logic [31:0] control;
+    logic [31:0] lane_disable;
 
     // accepted records by port and node, and by key
     wgc_record expected[PORTS * NODES][$];
@@ -140,6 +147,13 @@
     // set while the bench holds every lane inside a coalescing burst, so that no entry can launch
     bit launches_held;
 
+    // Lanes by LANE_DISABLE: a disabled lane finishes what it was granted, and once it shows
+    // lane_valid at 0 after the write's data phase it carries nothing until it is enabled again
+    int lane_state[LANES];
+    int lane_finish_cycles[LANES];
+    int lane_finish_limit;
+    string section;
+
     // shared input
     bit entry_live[SHARED_ENTRIES];
     bit entry_gen[SHARED_ENTRIES];
@@ -157,13 +171,16 @@
       keep_log = 0;
       broadcast_order_strict = 0;
       launches_held = 0;
+      lane_finish_limit = 1000;
+      section = "";
       reset_state();
     endfunction
 
     function void fail(string text);
       errors++;
       if (errors <= 40) begin
-        $display("ERROR cycle %0d: %s", cycle, text);
+        if (section != "") $display("ERROR cycle %0d: %s: %s", cycle, section, text);
+        else $display("ERROR cycle %0d: %s", cycle, text);
       end
     endfunction
 
@@ -180,6 +197,11 @@
       cpl_errors = 0;
       trace_ctrl = '0;
       control = '0;
+      lane_disable = '0;
+      for (int k = 0; k < LANES; k++) begin
+        lane_state[k] = LANE_ENABLED;
+        lane_finish_cycles[k] = 0;
+      end
       for (int q = 0; q < PORTS * NODES; q++) begin
         expected[q].delete();
         broadcast_this_cycle[q] = 0;
@@ -506,7 +528,7 @@
       bit generation = group[6];
       if (!group[7]) return 1;
       if (generation != entry_gen[entry]) return 1;
-      if (!entry_live[entry]) return launches_held ? 1 : 2;
+      if (!entry_live[entry]) return (launches_held || every_lane_idle()) ? 1 : 2;
       return 0;
     endfunction
 
@@ -547,6 +569,7 @@
           ADDR_STATUS: value = {17'd0, 7'(free_entries()), 7'd0, 1'b1};
           ADDR_CPL_ERRORS: value = cpl_errors;
           ADDR_CONTROL: value = control;
+          ADDR_LANE_DISABLE: value = lane_disable;
           ADDR_TRACE_CTRL: begin
             value = trace_ctrl;
             mask = 32'h0000_01FF;
@@ -572,10 +595,67 @@
         end
         ADDR_TRACE_CTRL: trace_ctrl = data;
         ADDR_CONTROL: control = data & 32'h0000_0001;
+        ADDR_LANE_DISABLE: begin
+          lane_disable = data & 32'h0000_000F;
+          for (int k = 0; k < LANES; k++) begin
+            if (lane_disable[k] && lane_state[k] == LANE_ENABLED) begin
+              lane_state[k] = LANE_FINISHING;
+              lane_finish_cycles[k] = 0;
+            end
+          end
+        end
         default: ;
       endcase
     endfunction
 
+    // A lane that a write enables may be granted from the write's edge on, which comes after its
+    // address phase, so the lane counts as enabled from then. The disable is judged only once the
+    // data phase has ended (register_write).
+    function void lane_disable_begin(logic [31:0] data);
+      for (int k = 0; k < LANES; k++) begin
+        if (!data[k]) lane_state[k] = LANE_ENABLED;
+      end
+    endfunction
+
+    // lane_valid of each lane, read once a core cycle outside reset
+    function void lane_sample(int lane, bit valid);
+      case (lane_state[lane])
+        LANE_FINISHING: begin
+          if (!valid) begin
+            if (lane_burst[lane] != null) begin
+              fail($sformatf("lane %0d disabled: lane_valid fell inside launch %0d", lane, lane_burst[lane].index));
+            end
+            lane_state[lane] = LANE_IDLE;
+          end else begin
+            lane_finish_cycles[lane]++;
+            if (lane_finish_cycles[lane] == lane_finish_limit) begin
+              fail($sformatf("lane %0d disabled: still valid %0d cycles after the write's data phase", lane,
+                             lane_finish_limit));
+            end
+          end
+        end
+        LANE_IDLE: begin
+          // reported once, then the lane is judged again from its next disable
+          if (valid) begin
+            fail($sformatf("lane %0d disabled: lane_valid rose again after the lane had gone idle", lane));
+            lane_state[lane] = LANE_ENABLED;
+          end
+        end
+        default: ;
+      endcase
+    endfunction
+
+    function bit lane_idle(int lane);
+      return lane_state[lane] == LANE_IDLE;
+    endfunction
+
+    function bit every_lane_idle();
+      for (int k = 0; k < LANES; k++) begin
+        if (lane_state[k] != LANE_IDLE) return 0;
+      end
+      return 1;
+    endfunction
+
     function void check_dropped(logic [31:0] value);
       int count = int'(value[15:0]);
       if (count < dropped_min || count > dropped_max) begin
--- a/tb/wgc_tb.sv
+++ b/tb/wgc_tb.sv
@@ -96,6 +96,9 @@
 
   wgc_model model;
   string test_name;
+  string parts[$];
+  int part_index = 0;
+  string only_section;
   int unsigned seed;
   longint unsigned random_state;
 
@@ -229,6 +232,19 @@
   longint accepted_port[4];
   longint launched_node[256];
   longint launched_coalesce = 0;
+  longint launched_lane[4];
+  longint launched_broadcast = 0;
+  bit lane_parked[4];
+  longint lane_mark[4];
+  int lane_slow_pct[4];
+
+  // Launch order and waits of the launch_bound run
+  bit log_requesters = 0;
+  int requester_log[$];
+  int probe_node[2] = '{-1, -1};
+  logic [63:0] probe_record[2];
+  longint probe_accept[2];
+  longint probe_load[2];
 
   // Eviction bookkeeping of the age_partial run
   bit track_open = 0;
@@ -330,6 +346,12 @@
         model.accept(p, cur_node[p], cur_record[p], cycle);
         if (verbose) $display("cycle %0d port %0d takes node %0d record %h", cycle, p, cur_node[p], cur_record[p]);
         if (watch_loads) accept_cycle_of[record_key(cur_record[p])] = cycle;
+        for (int i = 0; i < 2; i++) begin
+          if (cur_node[p] == probe_node[i]) begin
+            probe_record[i] = cur_record[p];
+            probe_accept[i] = cycle;
+          end
+        end
         if (track_open && !(cur_node[p] inside {open_order})) open_order.push_back(cur_node[p]);
       end
     end
@@ -347,6 +369,7 @@
         lane_ready[k] = 0;
         continue;
       end
+      if (core_rst_n) model.lane_sample(k, lane_valid[k]);
       if (lane_hold[k] && core_rst_n) begin
         if (!lane_valid[k]) fail($sformatf("lane %0d dropped lane_valid before the transfer", k));
         else if (record != lane_held_record[k] || node != lane_held_node[k] || group != lane_held_group[k] ||
@@ -357,8 +380,12 @@
       if (watch_loads && lane_valid[k] && !lane_shown[k] && !load_cycle.exists(record_key(record))) begin
         load_cycle[record_key(record)] = cycle - 1;
         lane_loads[k]++;
+        if (log_requesters) requester_log.push_back(group[7] ? 16 : bank_of(int'(node)));
+        for (int i = 0; i < 2; i++) begin
+          if (probe_accept[i] >= 0 && probe_load[i] < 0 && record == probe_record[i]) probe_load[i] = cycle - 1;
+        end
       end
-      ready = chance(lane_ready_pct);
+      ready = chance(lane_slow_pct[k] >= 0 ? lane_slow_pct[k] : lane_ready_pct) && !lane_parked[k];
       lane_ready[k] = ready;
       lane_hold[k] = lane_valid[k] && !ready;
       lane_shown[k] = lane_valid[k] && !ready;
@@ -371,6 +398,8 @@
         if (core_low_edges >= core_hold_edges) continue;
         launched_total++;
         launched_node[node]++;
+        launched_lane[k]++;
+        if (group[7]) launched_broadcast++;
         if (verbose) $display("cycle %0d lane %0d gives node %0d group %02h last %b record %h", cycle, k, node, group,
                               last, record);
         if (!group[7]) launched_coalesce++;
@@ -582,6 +611,7 @@
     logic [31:0] unused;
     int result;
     if (address < 12'h400) model.table_write_begin(int'(address[9:2]), data);
+    if (address == ADDR_LANE_DISABLE) model.lane_disable_begin(data);
     ahb_transfer(1, address, data, 3'd2, unused, result);
     if (result != 0) begin
       fail($sformatf("AHB write of %08h to %03h answered %0s", data, address, result == 1 ? "ERROR" : "by a reset"));
@@ -742,6 +772,10 @@
     model.final_check();
     $display("records accepted %0d, launched %0d, bursts %0d (%0d partial), completions sent %0d",
              model.records_accepted, model.records_launched, model.bursts_total, model.bursts_partial, cpl_sent);
+    if (part_index + 1 < parts.size()) begin
+      $display("part %s done, %0d errors so far", parts[part_index], model.errors);
+      return;
+    end
     if (model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", model.errors);
     $finish;
@@ -1086,6 +1120,250 @@
     finish_run();
   endtask
 
+  // Records spread evenly over the 16 banks, four active nodes in each, with every port offering a
+  // record in every cycle and every lane ready. Cases: limit 32 on every node (limit32), limits 1 to
+  // 16 (short), and limit fields from a list that includes 0 and values above 32, with age limits 0
+  // to 4 and AGE_TICK 8 to 64 (mixed). scripts/bins_sweep.sh runs it at every BINS_PER_BANK.
+  task automatic run_spread();
+    string spread_case = "limit32";
+    int fields[18] = '{1, 2, 3, 4, 5, 7, 8, 9, 15, 16, 17, 24, 31, 32, 0, 33, 40, 63};
+    real ingress_rate;
+    real lane_rate;
+    void'($value$plusargs("case=%s", spread_case));
+    if (!(spread_case inside {"limit32", "short", "mixed", "rewrite"})) begin
+      fail($sformatf("spread: unknown case %s", spread_case));
+    end
+    if (spread_case == "mixed") begin
+      int tick = random_range(8, 64);
+      ahb_write(ADDR_AGE_TICK, 32'(tick));
+      $display("spread: AGE_TICK %0d", tick);
+    end
+    src_nodes.delete();
+    for (int bank = 0; bank < 16; bank++) begin
+      int used[$];
+      while (used.size() < 4) begin
+        int index = random_range(0, 15);
+        if (!(index inside {used})) used.push_back(index);
+      end
+      foreach (used[i]) begin
+        int node = node_of_bank(bank, used[i]);
+        case (spread_case)
+          "limit32", "rewrite": set_node(node, MODE_COALESCE, 32, 0, 0);
+          "short": set_node(node, MODE_COALESCE, random_range(1, 16), 0, 0);
+          default: set_node(node, MODE_COALESCE, fields[random32() % 18], random_range(0, 4), 0);
+        endcase
+        src_nodes.push_back(node);
+      end
+    end
+    lane_ready_pct = 100;
+    src_valid_pct = 100;
+    sources(1, -1);
+    // rewrite: 8,600 cycles at limit 32 fill every bank's bins, then with the ports quiet a new
+    // AGE_TICK and mixed words for the 64 nodes, whose open bins keep their limits. Those bins
+    // launch only when full, aged or evicted, so the records that they hold leave through the
+    // lanes in place of new ones; the window starts once every record accepted before the change
+    // is on a lane. A node's records leave in the order of acceptance, so that is the first cycle
+    // in which every node's launched count has reached its accepted count at the change.
+    if (spread_case == "rewrite") begin
+      int tick = random_range(8, 64);
+      longint accepted_before[256];
+      longint resume;
+      longint accepted_resume;
+      bit left;
+      core_wait(8600);
+      sources(0, 0);
+      wait_sources_idle(2000);
+      ahb_write(ADDR_AGE_TICK, 32'(tick));
+      $display("spread: AGE_TICK %0d", tick);
+      foreach (src_nodes[i]) set_node(src_nodes[i], MODE_COALESCE, fields[random32() % 18], random_range(0, 4), 0);
+      accepted_before = accepted_node;
+      resume = cycle;
+      accepted_resume = accepted_total;
+      $display("spread rewrite: %0d records in the block at the resume", accepted_total - launched_total);
+      sources(1, -1);
+      for (int i = 0; i < 4000; i++) begin
+        left = 0;
+        foreach (accepted_before[n]) if (launched_node[n] < accepted_before[n]) left = 1;
+        if (!left) break;
+        core_wait(1);
+      end
+      if (left) begin
+        fail("spread rewrite: records accepted before the change still not launched 4,000 cycles after the resume");
+      end else begin
+        $display("spread rewrite: records accepted before the change launched by %0d cycles after the resume",
+                 cycle - resume);
+        if (cycle > resume) begin
+          $display("spread rewrite: records per cycle taken from the resume to then %0.3f",
+                   real'(accepted_total - accepted_resume) / real'(cycle - resume));
+        end
+      end
+    end else begin
+      core_wait(600);
+    end
+    measure(spread_case == "rewrite" ? 6000 : 8000, -1, ingress_rate, lane_rate);
+    $display("FIGURE spread_records_per_cycle %0.3f", ingress_rate);
+    $display("spread %s: lane records per cycle over the same window %0.3f", spread_case, lane_rate);
+    if (ingress_rate < 3.96) fail($sformatf("spread %s took %0.3f records per cycle, below 3.96", spread_case, ingress_rate));
+
+    // bins of age limit 0 stay open without traffic, so DRAIN closes them
+    sources(0, 0);
+    wait_sources_idle(2000);
+    ahb_write(ADDR_CONTROL, 32'h1);
+    wait_launched(5000);
+    ahb_write(ADDR_CONTROL, 32'h0);
+    finish_run();
+  endtask
+
+  // Launch order and the wait for a lane. Order: with every lane disabled, each bank holds five
+  // one-record bursts of a node of limit 1 and the shared input five broadcast records; once the
+  // lanes are enabled, no requester may take more than two of any 17 consecutive grants (round
+  // robin gives each one). Wait: every port offers a record in every cycle, from 60 nodes of limit
+  // 1 in the banks other than bank X, and each lane is ready with the chance +ready (percent).
+  // Then one record of node Q (bank X, limit 32, age limit 1, AGE_TICK 16) and one of a broadcast
+  // node B must each reach a lane within 300 cycles of its acceptance.
+  task automatic run_launch_bound();
+    localparam int WAIT_BOUND = 300;
+    int ready = 90;
+    int bank_x = random_range(0, 15);
+    int node_q = node_of_bank(bank_x, 1);
+    int node_b = node_of_bank(random_range(0, 15), 9);
+    int node_o = node_of_bank(random_range(0, 15), 10);
+    int busy_nodes[$];
+    int order_nodes[16];
+    int seen[17];
+    int worst = 0;
+    void'($value$plusargs("ready=%d", ready));
+    watch_loads = 1;
+    for (int bank = 0; bank < 16; bank++) begin
+      for (int i = 2; i < 6; i++) begin
+        int node = node_of_bank(bank, i);
+        set_node(node, MODE_COALESCE, 1, 0, 0);
+        if (bank != bank_x) busy_nodes.push_back(node);
+        if (i == 2) order_nodes[bank] = node;
+      end
+    end
+    set_node(node_o, MODE_BROADCAST, 1, 0, 1);
+
+    // order
+    cpl_delay_min = 1;
+    cpl_delay_max = 12;
+    ahb_write(ADDR_LANE_DISABLE, 32'hF);
+    for (int i = 0; i < 85; i++) port_queue[i % 4].push_back(i < 80 ? order_nodes[i % 16] : node_o);
+    wait_sources_idle(2000);
+    core_wait(100);
+    requester_log.delete();
+    log_requesters = 1;
+    ahb_write(ADDR_LANE_DISABLE, 32'h0);
+    wait_launched(2000);
+    log_requesters = 0;
+    if (requester_log.size() != 85) fail($sformatf("launch_bound order: %0d grants logged, expected 85", requester_log.size()));
+    for (int start = 0; start + 17 <= requester_log.size(); start++) begin
+      foreach (seen[r]) seen[r] = 0;
+      for (int i = start; i < start + 17; i++) seen[requester_log[i]]++;
+      foreach (seen[r]) begin
+        if (seen[r] > worst) worst = seen[r];
+        if (seen[r] > 2) begin
+          fail($sformatf("launch_bound order: requester %0d took %0d of grants %0d to %0d", r, seen[r], start, start + 16));
+        end
+      end
+    end
+    $display("launch_bound order: most grants of one requester in 17 consecutive ones %0d", worst);
+    drain(5000);
+
+    // wait
+    ahb_write(ADDR_AGE_TICK, 32'd16);
+    set_node(node_q, MODE_COALESCE, 32, 1, 0);
+    set_node(node_b, MODE_BROADCAST, 1, 0, 1);
+    src_nodes = busy_nodes;
+    src_valid_pct = 100;
+    lane_ready_pct = ready;
+    sources(1, -1);
+    core_wait(1500);
+    foreach (probe_node[i]) begin
+      probe_accept[i] = -1;
+      probe_load[i] = -1;
+    end
+    probe_node[0] = node_q;
+    probe_node[1] = node_b;
+    port_queue[0].push_back(node_q);
+    port_queue[1].push_back(node_b);
+    for (int i = 0; i < 4000; i++) begin
+      if (probe_load[0] >= 0 && probe_load[1] >= 0) break;
+      core_wait(1);
+    end
+    foreach (probe_node[i]) begin
+      string name = i == 0 ? "Q" : "B";
+      if (probe_accept[i] < 0) begin
+        fail($sformatf("launch_bound: the record of node %s was never accepted", name));
+      end else if (probe_load[i] < 0) begin
+        fail($sformatf("launch_bound: the record of node %s reached no lane in %0d cycles", name, 4000));
+      end else begin
+        $display("launch_bound: record of node %s on a lane %0d cycles after acceptance", name,
+                 probe_load[i] - probe_accept[i]);
+        if (probe_load[i] - probe_accept[i] > WAIT_BOUND) begin
+          fail($sformatf("launch_bound: the record of node %s waited %0d cycles, more than %0d", name,
+                         probe_load[i] - probe_accept[i], WAIT_BOUND));
+        end
+      end
+    end
+    if (probe_load[0] >= 0 && probe_load[1] >= 0) begin
+      $display("FIGURE launch_wait_cycles %0d", probe_load[0] - probe_accept[0] > probe_load[1] - probe_accept[1] ?
+               probe_load[0] - probe_accept[0] : probe_load[1] - probe_accept[1]);
+    end
+    probe_node = '{-1, -1};
+    finish_run();
+  endtask
+
+  // Bins close full at light load: three nodes of one bank, limit 16 and age limit 0, offered on
+  // one port one record every four cycles in turn, 96 records each. Their open bins hold at most 48
+  // of the bank's 128 record slots and a bin stays free, so neither eviction nor the early close may
+  // launch one: 18 bursts of exactly 16 records, and no record left in an open bin. A run for three
+  // and four bins per bank; at two bins the third node's record evicts the oldest bin.
+  task automatic run_three_nodes();
+    localparam int RECORDS = 96;
+    localparam int LIMIT = 16;
+    int bank = random_range(0, 15);
+    int port = random_range(0, 3);
+    int nodes[$];
+    int short_bursts = 0;
+    int left;
+    string lengths = "";
+    while (nodes.size() < 3) begin
+      int node = node_of_bank(bank, random_range(0, 15));
+      if (!(node inside {nodes})) nodes.push_back(node);
+    end
+    foreach (nodes[i]) set_node(nodes[i], MODE_COALESCE, LIMIT, 0, 0);
+    lane_ready_pct = 100;
+    model.burst_log.delete();
+    model.keep_log = 1;
+    for (int i = 0; i < 3 * RECORDS; i++) begin
+      port_queue[port].push_back(nodes[i % 3]);
+      core_wait(4);
+    end
+    wait_sources_idle(2000);
+    wait_launched(2000);
+    model.keep_log = 0;
+    left = model.pending_records();
+    foreach (model.burst_log[i]) begin
+      lengths = {lengths, $sformatf(" %0d", model.burst_log[i].records.size())};
+      if (model.burst_log[i].records.size() != LIMIT) short_bursts++;
+    end
+    $display("three_nodes: bank %0d, nodes %0d %0d %0d on port %0d; bursts of%s; %0d records left in open bins",
+             bank, nodes[0], nodes[1], nodes[2], port, lengths, left);
+    $display("FIGURE short_bursts %0d", short_bursts);
+    if (model.burst_log.size() != 3 * RECORDS / LIMIT || short_bursts != 0) begin
+      fail($sformatf("three_nodes: %0d bursts, %0d of them short of %0d records; expected %0d full ones",
+                     model.burst_log.size(), short_bursts, LIMIT, 3 * RECORDS / LIMIT));
+    end
+    if (left != 0) fail($sformatf("three_nodes: %0d records left in open bins", left));
+
+    // bins of age limit 0 stay open without traffic, so DRAIN closes what a failing run leaves
+    ahb_write(ADDR_CONTROL, 32'h1);
+    wait_launched(5000);
+    ahb_write(ADDR_CONTROL, 32'h0);
+    finish_run();
+  endtask
+
   task automatic run_single_node();
     real ingress_rate;
     real lane_rate;
@@ -1986,6 +2264,8 @@
       ahb_check(address);
       ahb_check(ADDR_CONTROL);
     end
+    // 0x418 is LANE_DISABLE from revision 3 on
+    ahb_write(ADDR_LANE_DISABLE, 32'h0);
     ahb_check(ADDR_ID);
   endtask
 
@@ -2413,6 +2693,600 @@
     finish_run();
   endtask
 
+  // A later part of a run starts from the reset state, with a seed of its own
+  task automatic next_part(int index);
+    sources(0, 0);
+    wait_sources_idle(500);
+    src_nodes.delete();
+    src_valid_pct = 100;
+    lane_ready_pct = 100;
+    broadcast_cap = SHARED_ENTRIES;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    cpl_drop_pct = 0;
+    cpl_repeat_pct = 0;
+    cpl_corrupt_pct = 0;
+    cpl_depend = 0;
+    cpl_hold = 0;
+    model.broadcast_order_strict = 0;
+    model.keep_log = 0;
+    model.burst_log.delete();
+    track_open = 0;
+    check_oldest = 0;
+    foreach (lane_parked[k]) lane_parked[k] = 0;
+    foreach (lane_slow_pct[k]) lane_slow_pct[k] = -1;
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed) ^ (longint'(index) << 44);
+    for (int i = 0; i < 8; i++) void'(random32());
+    $display("part %s", parts[index]);
+    reset_at_random_phase(1, 1, RESET_MIN_NS);
+    wait_ready();
+  endtask
+
+  // Lane disable
+  //
+  // This part runs in a process of its own and makes its bus accesses through one more process.
+  // The simulator copies a task that waits into every place that calls it, and the bench's build
+  // time grows fast with the size of the main process.
+  bit lane_disable_running = 0;
+
+  initial begin
+    wait (lane_disable_running);
+    run_lane_disable();
+    lane_disable_running = 0;
+  end
+
+  task automatic start_lane_disable();
+    lane_disable_running = 1;
+    wait (!lane_disable_running);
+  endtask
+
+  // bus process of this part
+  localparam int BUS_WRITE = 0;
+  localparam int BUS_CHECK = 1;
+  localparam int BUS_READ = 2;
+  localparam int BUS_WRITE_RAW = 3;
+  bit bus_busy = 0;
+  int bus_op;
+  logic [11:0] bus_address;
+  logic [31:0] bus_wdata;
+  logic [31:0] bus_rdata;
+  int bus_result;
+
+  initial begin
+    forever begin
+      wait (bus_busy);
+      case (bus_op)
+        BUS_WRITE: ahb_write(bus_address, bus_wdata);
+        BUS_CHECK: ahb_check(bus_address);
+        BUS_READ: ahb_read(bus_address, bus_rdata);
+        default: ahb_transfer(1, bus_address, bus_wdata, 3'd2, bus_rdata, bus_result);
+      endcase
+      bus_busy = 0;
+    end
+  end
+
+  // BUS_WRITE_RAW is a write that a reset may cut, with its result left in bus_result
+  task automatic lane_bus(int op, logic [11:0] address, logic [31:0] data = 0);
+    bus_op = op;
+    bus_address = address;
+    bus_wdata = data;
+    bus_busy = 1;
+    wait (!bus_busy);
+  endtask
+
+  task automatic lane_set_node(int node, int mode, int limit, int age_limit, int fanout);
+    lane_bus(BUS_WRITE, 12'(node * 4), node_word(mode, limit, age_limit, fanout));
+  endtask
+
+  function automatic void mark_lanes();
+    foreach (lane_mark[k]) lane_mark[k] = launched_lane[k];
+  endfunction
+
+  // Lanes that carried a record since mark_lanes
+  function automatic logic [3:0] lanes_used();
+    logic [3:0] used;
+    foreach (lane_mark[k]) used[k] = launched_lane[k] != lane_mark[k];
+    return used;
+  endfunction
+
+  // Every lane of the mask has shown lane_valid at 0 after its disable's data phase
+  task automatic wait_lanes_idle(logic [3:0] mask, int timeout);
+    for (int i = 0; i < timeout; i++) begin
+      bit idle = 1;
+      for (int k = 0; k < 4; k++) if (mask[k] && !model.lane_idle(k)) idle = 0;
+      if (idle) return;
+      core_wait(1);
+    end
+    fail($sformatf("disabled lanes %b never went idle", mask));
+  endtask
+
+  function automatic bit section_on(string name);
+    if (only_section != "" && only_section != name) return 0;
+    model.section = {"lane_disable/", name};
+    $display("section %s", model.section);
+    return 1;
+  endfunction
+
+  // Two nodes of every bank, bursts of 8 to 32 records
+  task automatic lane_traffic_nodes();
+    src_nodes.delete();
+    for (int bank = 0; bank < 16; bank++) begin
+      for (int i = 0; i < 2; i++) begin
+        int node = node_of_bank(bank, 10 + i);
+        lane_set_node(node, MODE_COALESCE, random_range(8, 32), random_range(3, 6), 0);
+        src_nodes.push_back(node);
+      end
+    end
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd16);
+  endtask
+
+  task automatic lane_traffic_stop();
+    sources(0, 0);
+    wait_sources_idle(2000);
+    lane_ready_pct = 100;
+    for (int i = 0; i < 3000 && (model.pending_records() != 0 || completions.size() != 0); i++) core_wait(1);
+    if (model.pending_records() != 0) fail($sformatf("%0d records never launched", model.pending_records()));
+  endtask
+
+  // LANE_DISABLE and its neighbours, and both resets. The fabric reset leaves the register
+  // alone; a core reset clears it, and a write that a reset cuts is done once or not at all.
+  // The last two core resets are followed by a write during the node-table clear, which is
+  // served at once and holds after the clear.
+  task automatic lane_disable_registers();
+    logic [11:0] addresses[14] = '{12'h418, 12'h418, 12'h418, 12'h418, 12'h418, 12'h418, 12'h418, 12'h414, 12'h414,
+                                   12'h41C, 12'h418, 12'h414, 12'h418, 12'h414};
+    logic [31:0] values[14] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h1, 32'h2, 32'h4, 32'h8, 32'h5, 32'h1, 32'hFFFF_FFFE,
+                                32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h1, 32'hA, 32'h0};
+
+    lane_bus(BUS_CHECK, ADDR_ID);
+    lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+    foreach (addresses[i]) begin
+      lane_bus(BUS_WRITE, addresses[i], values[i]);
+      lane_bus(BUS_CHECK, addresses[i]);
+      lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+      lane_bus(BUS_CHECK, ADDR_CONTROL);
+    end
+
+    @(negedge fabric_clk);
+    fabric_rst_n = 0;
+    #(RESET_MIN_NS);
+    fabric_rst_n = 1;
+    lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+
+    // writes cut by a fabric reset are done only if their data edge came first
+    for (int delay = 0; delay < 8; delay++) begin
+      logic [31:0] value = (delay % 2 == 0) ? 32'h6 : 32'h9;
+      model.lane_disable_begin(value);
+      fork
+        lane_bus(BUS_WRITE_RAW, ADDR_LANE_DISABLE, value);
+        begin
+          repeat (delay) @(negedge fabric_clk);
+          #(fabric_period_ns * (0.1 + 0.3 * real'(random32() % 1000) / 1000.0));
+          pulse_reset(0, 1, RESET_MIN_NS);
+        end
+      join
+      ahb_idle();
+      lane_bus(BUS_READ, ADDR_LANE_DISABLE);
+      if (bus_result == 1 || (bus_result == 0 && bus_rdata != value) || (bus_rdata != value && bus_rdata != model.lane_disable)) begin
+        fail($sformatf("LANE_DISABLE write of %0h cut by a fabric reset answered %0d, reads %08h (was %08h)", value,
+                       bus_result, bus_rdata, model.lane_disable));
+      end
+      model.register_write(ADDR_LANE_DISABLE, bus_rdata);
+    end
+
+    // core resets: with every lane disabled and DRAIN set, during writes, and before a write in the clear
+    for (int trial = 0; trial < 8; trial++) begin
+      if (trial == 0) begin
+        lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF);
+        lane_bus(BUS_WRITE, ADDR_CONTROL, 32'h1);
+        reset_at_random_phase(1, 0, RESET_MIN_NS);
+      end else if (trial <= 5) begin
+        model.lane_disable_begin(32'hF);
+        fork
+          lane_bus(BUS_WRITE_RAW, ADDR_LANE_DISABLE, 32'hF);
+          begin
+            repeat (2 * trial - 2) @(negedge fabric_clk);
+            #(fabric_period_ns * (0.1 + 0.3 * real'(random32() % 1000) / 1000.0));
+            pulse_reset(1, 0, RESET_MIN_NS);
+          end
+        join
+        ahb_idle();
+      end else begin
+        int start = random_range(16, 60);
+        reset_at_random_phase(1, 0, RESET_MIN_NS);
+        while (core_high_edges < start) @(negedge core_clk);
+        lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'(random_range(1, 14)));
+        lane_bus(BUS_READ, ADDR_STATUS);
+        $display("LANE_DISABLE written in the clear: accesses from edge %0d to %0d after the reset, STATUS %08h", start,
+                 core_high_edges, bus_rdata);
+        if (bus_rdata != 32'h0000_4000 || core_high_edges >= READY_EARLIEST) fail("LANE_DISABLE write not served at once in the clear");
+      end
+      wait_ready();
+      lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+      lane_bus(BUS_CHECK, ADDR_CONTROL);
+
+      // after the reset every lane carries; after the write in the clear only the enabled ones
+      if (trial == 0 || trial == 7) begin
+        lane_traffic_nodes();
+        src_valid_pct = 70;
+        sources(1, -1);
+        mark_lanes();
+        core_wait(400);
+        if (lanes_used() != ~model.lane_disable[3:0]) begin
+          fail($sformatf("lanes %b carried records with LANE_DISABLE %b", lanes_used(), model.lane_disable[3:0]));
+        end
+        lane_traffic_stop();
+      end
+    end
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+  endtask
+
+  // Each lane disabled alone in mid-traffic, and enabled again. The lane is slowed down so that
+  // a coalescing burst is still on it when the data phase ends; it finishes that burst and
+  // carries nothing more, while the other lanes carry the traffic.
+  task automatic lane_disable_each_lane();
+    int order[$] = {0, 1, 2, 3};
+    int mid_burst = 0;
+
+    src_valid_pct = 100;
+    lane_ready_pct = 80;
+    sources(1, -1);
+    core_wait(200);
+    order.shuffle();
+    foreach (order[i]) begin
+      int k = order[i];
+      longint accepted_start;
+
+      lane_slow_pct[k] = 20;
+      for (int wait_cycles = 0; wait_cycles < 500 && model.lane_burst[k] == null; wait_cycles++) core_wait(1);
+      lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h1 << k);
+      if (model.lane_burst[k] != null) mid_burst++;
+      lane_slow_pct[k] = -1;
+      wait_lanes_idle(4'h1 << k, 1000);
+      mark_lanes();
+      accepted_start = accepted_total;
+      core_wait(300);
+      if (lanes_used() != (4'hF & ~(4'h1 << k))) fail($sformatf("lanes %b carried records with lane %0d disabled", lanes_used(), k));
+      if (accepted_total - accepted_start < 300) begin
+        fail($sformatf("ports took %0d records in 300 cycles with lane %0d disabled", accepted_total - accepted_start, k));
+      end
+
+      lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+      mark_lanes();
+      core_wait(300);
+      if (lanes_used() != 4'hF) fail($sformatf("lanes %b carried records after lane %0d was enabled again", lanes_used(), k));
+    end
+    $display("%0d of 4 disables ended their data phase with a burst still on the lane", mid_burst);
+    if (mid_burst < 2) fail("fewer than two lanes were disabled with a burst on them");
+    lane_traffic_stop();
+  endtask
+
+  // Every lane disabled in mid-traffic: nothing is granted, the ports stall and nothing is lost.
+  // CONTROL writes leave the lanes disabled, and clearing the bits resumes the launches.
+  task automatic lane_disable_all_lanes();
+    longint launched_start;
+    longint last_accepted;
+    int quiet = 0;
+
+    src_valid_pct = 100;
+    lane_ready_pct = 90;
+    sources(1, -1);
+    core_wait(200);
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF);
+    wait_lanes_idle(4'hF, 1000);
+    launched_start = launched_total;
+    last_accepted = accepted_total;
+    for (int i = 0; i < 4000 && quiet < 200; i++) begin
+      core_wait(1);
+      quiet = (accepted_total == last_accepted) ? quiet + 1 : 0;
+      last_accepted = accepted_total;
+    end
+    if (quiet < 200) fail("ports still took records 4000 cycles after every lane was disabled");
+    if (in_ready != 4'h0) fail($sformatf("in_ready %b with every lane disabled and the block full", in_ready));
+    if (launched_total != launched_start) fail($sformatf("%0d records launched with every lane disabled",
+                                                         launched_total - launched_start));
+    $display("every lane disabled: %0d records wait, ports stalled", model.pending_records());
+    lane_bus(BUS_WRITE, ADDR_CONTROL, 32'h1);
+    lane_bus(BUS_WRITE, ADDR_CONTROL, 32'h0);
+    lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+    core_wait(50);
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+    mark_lanes();
+    last_accepted = accepted_total;
+    core_wait(300);
+    if (lanes_used() != 4'hF) fail($sformatf("only lanes %b carried records after every lane was enabled", lanes_used()));
+    if (accepted_total == last_accepted) fail("ports took nothing after every lane was enabled");
+    lane_traffic_stop();
+  endtask
+
+  // The order of use in mid-traffic: disable, wait for lane_valid at 0 after the data phase, then
+  // hold lane_ready low. The other lanes carry the traffic and nothing is lost.
+  task automatic lane_disable_order_of_use();
+    int k = random_range(0, 3);
+    longint accepted_start;
+    real rate;
+
+    src_valid_pct = 60;
+    lane_ready_pct = 100;
+    sources(1, -1);
+    core_wait(200);
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h1 << k);
+    for (int i = 0; i < 1000 && lane_valid[k]; i++) core_wait(1);
+    if (lane_valid[k]) fail($sformatf("lane %0d still valid 1000 cycles after its disable", k));
+    // a burst stuck on the parked lane would stall the ports only once its bank had filled, so the
+    // rate is taken over the second half of the time parked
+    lane_parked[k] = 1;
+    mark_lanes();
+    core_wait(1000);
+    accepted_start = accepted_total;
+    core_wait(1000);
+    rate = real'(accepted_total - accepted_start) / 1000.0;
+    $display("lane %0d parked: ports took %0.3f records per cycle", k, rate);
+    if (rate < 2.0) fail($sformatf("ports took %0.3f records per cycle with lane %0d disabled and parked", rate, k));
+    if (lanes_used() != (4'hF & ~(4'h1 << k))) fail($sformatf("lanes %b carried records with lane %0d parked", lanes_used(), k));
+    lane_parked[k] = 0;
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+    lane_traffic_stop();
+  endtask
+
+  // Two lanes enabled, arrivals spread over the banks and lane_ready at 1. The lanes are the
+  // narrow point, so the figure is what they carry; what the ports take over the same window
+  // also moves with the number of records that the block holds.
+  task automatic lane_disable_two_lanes();
+    real ingress_rate;
+    real lane_rate;
+    int first = random_range(0, 3);
+    int second = (first + random_range(1, 3)) % 4;
+
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF & ~((32'h1 << first) | (32'h1 << second)));
+    src_valid_pct = 100;
+    lane_ready_pct = 100;
+    sources(1, -1);
+    core_wait(600);
+    measure(3000, -1, ingress_rate, lane_rate);
+    $display("lanes %0d and %0d enabled:", first, second);
+    $display("FIGURE records_per_cycle %0.3f", lane_rate);
+    $display("ingress records per cycle over the same window %0.3f", ingress_rate);
+    if (lane_rate < 1.98) fail($sformatf("two lanes carried %0.3f records per cycle, below 1.98", lane_rate));
+    lane_traffic_stop();
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+  endtask
+
+  // Disable of the only enabled lane around the grant of a burst to it. A burst granted up to
+  // the edge after the write's edge goes out whole on that lane; a later one waits, and is
+  // launched whole once another lane is enabled. Both outcomes must be seen over the sweep.
+  task automatic lane_disable_grant_edge();
+    int granted = 0;
+    int held = 0;
+
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd0);
+    model.keep_log = 1;
+    for (int delay = 0; delay < 24; delay++) begin
+      int k = delay % 4;
+      int other = (k + 1 + random_range(0, 2)) % 4;
+      int node = node_of_bank(delay % 16, 13 + delay / 16);
+      int limit = random_range(1, 4);
+      int port = random_range(0, 3);
+      int length;
+      longint index;
+
+      lane_set_node(node, MODE_COALESCE, limit, 0, 0);
+      lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF & ~(32'h1 << k));
+      wait_lanes_idle(4'hF & ~(4'h1 << k), 200);
+      model.burst_log.delete();
+      repeat (limit - 1) port_queue[port].push_back(node);
+      wait_sources_idle(100);
+      core_wait(10);
+      fork
+        lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF);
+        begin
+          core_wait(delay / 2);
+          port_queue[port].push_back(node);
+        end
+      join
+      wait_sources_idle(100);
+      wait_lanes_idle(4'hF, 200);
+      core_wait(30);
+      if (bursts_of(node, length, index) == 1) begin
+        granted++;
+        if (model.burst_log[0].lane != k) fail($sformatf("grant edge %0d: burst on lane %0d, only lane %0d was enabled", delay,
+                                                          model.burst_log[0].lane, k));
+      end else if (model.pending_records() == limit && model.burst_log.size() == 0) begin
+        held++;
+      end else begin
+        fail($sformatf("grant edge %0d: %0d bursts, %0d of %0d records waiting", delay, model.burst_log.size(),
+                       model.pending_records(), limit));
+      end
+      lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF & ~(32'h1 << other));
+      wait_launched(300);
+      expect_one_burst($sformatf("grant edge %0d", delay), node, limit);
+    end
+    $display("disable around a grant: %0d bursts granted before it took effect, %0d held", granted, held);
+    if (granted == 0 || held == 0) fail("the sweep never met the grant on both sides of the disable");
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd16);
+    model.keep_log = 0;
+  endtask
+
+  // DRAIN with some lanes disabled closes bins that go out on the enabled lanes. With every lane
+  // disabled, five closed bins fill a bank's launch queue and the sixth bin stays open until a
+  // lane is enabled, then all six go out in closing order. CONTROL writes in traffic leave a
+  // disabled lane disabled.
+  task automatic lane_disable_drain();
+    logic [3:0] mask = 4'(random_range(1, 14));
+    int nodes[6];
+    int fills[6];
+    int bank = random_range(0, 15);
+    int other = random_range(0, 3);
+
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd0);
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'(mask));
+    wait_lanes_idle(mask, 200);
+    model.keep_log = 1;
+    model.burst_log.delete();
+    foreach (nodes[i]) begin
+      nodes[i] = node_of_bank(2 * i + 1, 9);
+      fills[i] = random_range(1, 15);
+      lane_set_node(nodes[i], MODE_COALESCE, 16, 0, 0);
+      repeat (fills[i]) port_queue[i % 4].push_back(nodes[i]);
+    end
+    wait_sources_idle(300);
+    core_wait(100);
+    if (model.burst_log.size() != 0) fail("bins of age limit 0 launched with DRAIN at 0");
+    lane_bus(BUS_WRITE, ADDR_CONTROL, 32'h1);
+    lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+    wait_launched(500);
+    foreach (nodes[i]) expect_one_burst($sformatf("DRAIN with lanes %b disabled", mask), nodes[i], fills[i]);
+
+    // every lane disabled and DRAIN at 1: the fifth bin closes, the sixth waits
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF);
+    wait_lanes_idle(4'hF, 200);
+    model.burst_log.delete();
+    foreach (nodes[i]) begin
+      nodes[i] = node_of_bank(bank, 2 + i);
+      lane_set_node(nodes[i], MODE_COALESCE, 16, 0, 0);
+    end
+    for (int i = 0; i < 6; i++) begin
+      if (i >= 4) lane_bus(BUS_WRITE, ADDR_TRACE_CTRL, 32'h100 | nodes[i]);
+      port_queue[i % 4].push_back(nodes[i]);
+      wait_sources_idle(100);
+      core_wait((i == 5) ? 60 : 20);
+      if (i >= 4) begin
+        lane_bus(BUS_READ, ADDR_TRACE_STATUS);
+        if (bus_rdata[4:0] != ((i == 4) ? 5'h07 : 5'h03)) begin
+          fail($sformatf("DRAIN, every lane disabled: bin %0d of bank %0d shows TRACE_STATUS %02h", i + 1, bank,
+                         bus_rdata[4:0]));
+        end
+      end
+    end
+    lane_bus(BUS_WRITE, ADDR_CONTROL, 32'h1);
+    lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+    if (model.burst_log.size() != 0 || model.pending_records() != 6) begin
+      fail($sformatf("DRAIN, every lane disabled: %0d bursts, %0d of 6 records waiting", model.burst_log.size(),
+                     model.pending_records()));
+    end
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF & ~(32'h1 << other));
+    wait_launched(300);
+    lane_bus(BUS_READ, ADDR_TRACE_STATUS);
+    if (bus_rdata[4:0] != 5'h0F) fail($sformatf("DRAIN, lane %0d enabled: sixth bin shows TRACE_STATUS %02h", other, bus_rdata[4:0]));
+    foreach (nodes[i]) begin
+      expect_one_burst("DRAIN, every lane disabled", nodes[i], 1);
+      if (i > 0 && launch_index(nodes[i]) <= launch_index(nodes[i - 1])) begin
+        fail($sformatf("DRAIN, every lane disabled: bank %0d launched node %0d as %0d after node %0d as %0d", bank,
+                       nodes[i], launch_index(nodes[i]), nodes[i - 1], launch_index(nodes[i - 1])));
+      end
+    end
+    model.keep_log = 0;
+
+    // traffic with one lane disabled while CONTROL is written
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd16);
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h1 << other);
+    lane_ready_pct = 85;
+    sources(1, -1);
+    for (int i = 0; i < 7; i++) begin
+      core_wait(random_range(20, 120));
+      lane_bus(BUS_WRITE, ADDR_CONTROL, (i == 6) ? 32'h0 : {random32() & 32'hFFFF_FFFE, 1'(i % 2)});
+      lane_bus(BUS_CHECK, ADDR_LANE_DISABLE);
+    end
+    lane_traffic_stop();
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+  endtask
+
+  // Broadcast records go to the enabled lanes. With every lane disabled they take the shared
+  // input until it is full, a second one on a port stalls that port, and completions to entries
+  // not yet launched are dropped and counted.
+  task automatic lane_disable_broadcast();
+    int broadcast_nodes[4];
+
+    src_nodes.delete();
+    for (int i = 0; i < 16; i++) begin
+      int node = node_of_bank(i, 2);
+      lane_set_node(node, MODE_COALESCE, random_range(4, 32), 3, 0);
+      src_nodes.push_back(node);
+    end
+    for (int i = 0; i < 4; i++) begin
+      broadcast_nodes[i] = node_of_bank(4 * i + 1, 7);
+      lane_set_node(broadcast_nodes[i], MODE_BROADCAST, 1, 0, i);
+      src_nodes.push_back(broadcast_nodes[i]);
+      src_nodes.push_back(broadcast_nodes[i]);
+    end
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd8);
+    model.broadcast_order_strict = 1;
+    cpl_delay_min = 2;
+    cpl_delay_max = 40;
+    src_valid_pct = 60;
+    lane_ready_pct = 100;
+    sources(1, -1);
+    core_wait(100);
+    for (int k = 0; k < 4; k++) begin
+      longint broadcast_start = launched_broadcast;
+      lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h1 << k);
+      wait_lanes_idle(4'h1 << k, 500);
+      core_wait(200);
+      if (launched_broadcast == broadcast_start) fail($sformatf("no broadcast record launched with lane %0d disabled", k));
+    end
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+    lane_traffic_stop();
+
+    // every lane disabled: the shared input fills
+    model.broadcast_order_strict = 0;
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'hF);
+    wait_lanes_idle(4'hF, 200);
+    for (int i = 0; i < SHARED_ENTRIES; i++) port_queue[i % 4].push_back(broadcast_nodes[i % 4]);
+    wait_sources_idle(500);
+    core_wait(40);
+    lane_bus(BUS_READ, ADDR_STATUS);
+    if (bus_rdata[14:8] != 0 || model.live_entries != 0) begin
+      fail($sformatf("every lane disabled: STATUS shows %0d free entries with %0d broadcast records waiting", bus_rdata[14:8],
+                     model.outstanding_broadcast));
+    end
+
+    // one more waits in port 0's side slot, and the next stalls the port with coalescing records
+    // behind it
+    broadcast_cap = 1000;
+    repeat (2) port_queue[0].push_back(broadcast_nodes[0]);
+    repeat (8) port_queue[0].push_back(src_nodes[0]);
+    core_wait(100);
+    if (port_queue[0].size() == 0 && !(cur_valid[0] && !cur_taken[0]) || in_ready[0]) begin
+      fail($sformatf("every lane disabled: port 0 took every record behind a second waiting broadcast record (in_ready %b)",
+                     in_ready));
+    end
+    for (int i = 0; i < 8; i++) begin
+      completion_t completion;
+      int entry = random_range(0, SHARED_ENTRIES - 1);
+      completion.group = 8'h80 | (int'(model.entry_gen[entry]) << 6) | entry;
+      completion.due = cycle + 1 + i;
+      completion.after_accepts = 0;
+      completions.push_back(completion);
+    end
+    for (int i = 0; i < 100 && completions.size() != 0; i++) core_wait(1);
+    core_wait(10);
+    lane_bus(BUS_CHECK, ADDR_CPL_ERRORS);
+    lane_bus(BUS_WRITE, ADDR_LANE_DISABLE, 32'h0);
+    lane_traffic_stop();
+    core_wait(50);
+    lane_bus(BUS_CHECK, ADDR_CPL_ERRORS);
+    lane_bus(BUS_CHECK, ADDR_STATUS);
+    broadcast_cap = SHARED_ENTRIES;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    lane_bus(BUS_WRITE, ADDR_AGE_TICK, 32'd16);
+  endtask
+
+  task automatic run_lane_disable();
+    watch_loads = 1;
+    if (section_on("registers")) lane_disable_registers();
+    if (only_section != "" && only_section != "registers") lane_traffic_nodes();
+    if (section_on("each_lane")) lane_disable_each_lane();
+    if (section_on("all_lanes")) lane_disable_all_lanes();
+    if (section_on("order_of_use")) lane_disable_order_of_use();
+    if (section_on("two_lanes")) lane_disable_two_lanes();
+    if (section_on("grant_edge")) lane_disable_grant_edge();
+    if (section_on("drain")) lane_disable_drain();
+    if (section_on("broadcast")) lane_disable_broadcast();
+    model.section = "";
+    finish_run();
+  endtask
+
   // Watchdog
   longint watchdog_cycles = 200000;
   always @(negedge core_clk) begin
@@ -2432,6 +3306,7 @@
     void'($value$plusargs("seed=%d", seed));
     if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("section=%s", only_section));
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
     for (int i = 0; i < 8; i++) void'(random32());
     for (int p = 0; p < 4; p++) begin
@@ -2444,6 +3319,9 @@
       lane_shown[p] = 0;
       accepted_port[p] = 0;
       lane_loads[p] = 0;
+      launched_lane[p] = 0;
+      lane_parked[p] = 0;
+      lane_slow_pct[p] = -1;
     end
     for (int n = 0; n < 256; n++) begin
       accepted_node[n] = 0;
@@ -2475,9 +3353,23 @@
     wait_ready();
     check_reset_values();
 
-    case (test_name)
+    // +test=a,b runs test a, then b after a core reset. A later part runs in a process of its own
+    // (lane_disable), since the tests inlined here in a loop would take the compiler far longer.
+    begin
+      int start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          parts.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    end
+    case (parts[0])
       "workload": run_workload();
+      "spread": run_spread();
       "single_node": run_single_node();
+      "launch_bound": run_launch_bound();
+      "three_nodes": run_three_nodes();
       "latency": run_latency();
       "backpressure": run_backpressure();
       "broadcast": run_broadcast();
@@ -2488,12 +3380,24 @@
       "reset_both": run_reset(1, 1);
       "reset_random": run_reset_random();
       "drain": run_drain();
+      "lane_disable": start_lane_disable();
       default: begin
-        $display("unknown test %s", test_name);
+        $display("unknown test %s", parts[0]);
         $display("BENCH FAIL");
         $finish;
       end
     endcase
+    for (int i = 1; i < parts.size(); i++) begin
+      part_index = i;
+      next_part(i);
+      if (parts[i] == "lane_disable") begin
+        start_lane_disable();
+      end else begin
+        $display("test %s cannot follow another", parts[i]);
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
   end
 
 endmodule
