--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=reset_core +seed=8",
       "+test=reset_fabric +seed=9",
       "+test=reset_both +seed=10",
-      "+test=reset_random +seed=11"
+      "+test=reset_random +seed=11",
+      "+test=drain +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/wgc_model_pkg.sv
+++ b/model/wgc_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h408;
   localparam logic [11:0] ADDR_CPL_ERRORS = 12'h40C;
   localparam logic [11:0] ADDR_DROPPED = 12'h410;
+  localparam logic [11:0] ADDR_CONTROL = 12'h414;
   localparam logic [11:0] ADDR_TRACE_CTRL = 12'h420;
   localparam logic [11:0] ADDR_TRACE_STATUS = 12'h424;
   localparam logic [11:0] ADDR_TRACE_INGRESS = 12'h428;
@@ -27,7 +28,7 @@
   localparam logic [11:0] ADDR_TRACE_LANE = 12'h434;
   localparam logic [11:0] ADDR_CYCLE = 12'h438;
 
-  localparam logic [31:0] ID_VALUE = 32'h5747_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5747_4302;
   localparam logic [31:0] AGE_TICK_RESET = 32'h0000_0040;
 
   function automatic int bank_of(int node);
@@ -114,6 +115,7 @@
     int dropped_max;
     int cpl_errors;
     logic [31:0] trace_ctrl;
+    logic [31:0] control;
 
     // accepted records by port and node, and by key
     wgc_record expected[PORTS * NODES][$];
@@ -177,6 +179,7 @@
       dropped_max = 0;
       cpl_errors = 0;
       trace_ctrl = '0;
+      control = '0;
       for (int q = 0; q < PORTS * NODES; q++) begin
         expected[q].delete();
         broadcast_this_cycle[q] = 0;
@@ -543,6 +546,7 @@
           ADDR_AGE_TICK: value = age_tick;
           ADDR_STATUS: value = {17'd0, 7'(free_entries()), 7'd0, 1'b1};
           ADDR_CPL_ERRORS: value = cpl_errors;
+          ADDR_CONTROL: value = control;
           ADDR_TRACE_CTRL: begin
             value = trace_ctrl;
             mask = 32'h0000_01FF;
@@ -567,6 +571,7 @@
           dropped_max = 0;
         end
         ADDR_TRACE_CTRL: trace_ctrl = data;
+        ADDR_CONTROL: control = data & 32'h0000_0001;
         default: ;
       endcase
     endfunction
--- a/tb/wgc_tb.sv
+++ b/tb/wgc_tb.sv
@@ -188,6 +188,7 @@
   bit cur_taken[4];
   int broadcast_cap = SHARED_ENTRIES;
   bit random_junk = 0;
+  realtime core_release_due = 0.0;
   bit verbose = 0;
 
   // Lanes
@@ -438,6 +439,9 @@
     cpl_group = 8'(random32());
     if (!core_rst_n && core_low_edges > core_hold_edges) begin
       cpl_valid = random32() % 2;
+      // With scan_mode = 1 the core leaves reset at the first edge after the pin rises,
+      // so no junk goes into that edge.
+      if (scan_mode && $realtime + core_period_ns / 2.0 >= core_release_due) cpl_valid = 0;
       return;
     end
     if (!monitor_on || !core_rst_n || cpl_hold) return;
@@ -459,6 +463,23 @@
     completions.delete(chosen);
   endfunction
 
+  // Time of each recent core edge, by the bench's cycle count
+  realtime edge_time[64];
+  longint edge_cycle[64] = '{default: -1};
+
+  always @(posedge core_clk) begin
+    edge_time[cycle % 64] = $realtime;
+    edge_cycle[cycle % 64] = cycle;
+  end
+
+  // Last core edge at or before a time; an edge at the same instant counts as before it
+  function automatic longint edge_before(realtime at);
+    for (longint c = cycle; c >= 0 && c > cycle - 64; c--) begin
+      if (edge_cycle[c % 64] == c && edge_time[c % 64] <= at + 0.001) return c;
+    end
+    return -1;
+  endfunction
+
   // Waiting in the core domain
   task automatic core_wait(int cycles);
     repeat (cycles) @(negedge core_clk);
@@ -615,6 +636,7 @@
     if (fabric) fabric_rst_n = 0;
     if (core) resets_seen++;
     if (core) completions.delete();
+    if (core) core_release_due = $realtime + length_ns;
     #(length_ns);
     if (core) core_rst_n = 1;
     if (fabric) fabric_rst_n = 1;
@@ -1575,6 +1597,235 @@
     end
   endtask
 
+  // Fabric reset at the data edge of an access
+
+  function automatic logic [31:0] edge_word(bit use_register, logic [31:0] first, logic [31:0] second);
+    logic [31:0] word = '0;
+    for (int i = 0; i < 100; i++) begin
+      word = use_register ? 32'(random_range(2, 16'hFFFE)) : random32();
+      if (word != first && word != second) break;
+    end
+    return word;
+  endfunction
+
+  // fabric_rst_n falls a set number of fabric periods after the data edge of an access (before
+  // it when negative). With hold_data the master keeps its write data on the bus until the data
+  // phase ends, as a master that is reset later than the block would, so only the slave's own
+  // check can drop a write whose data edge saw the reset. Without it the master drops the
+  // transfer at the fall. A probe of the other word then has its address phase at a set fabric
+  // edge after the rise. outcome counts the cut writes found not done, done and either, and the
+  // probes answered ERROR and served.
+  task automatic data_edge_access(bit write, bit hold_data, bit use_register, real offset, int probe_edge,
+                                  bit probe_write, inout int outcome[5]);
+    int node = node_of_bank(15, 12);
+    logic [11:0] address = use_register ? ADDR_AGE_TICK : 12'(node * 4);
+    logic [11:0] probe_address = use_register ? 12'(node * 4) : ADDR_AGE_TICK;
+    logic [31:0] probe_held;
+    logic [31:0] mask;
+    logic [31:0] held;
+    logic [31:0] value;
+    logic [31:0] probe_value;
+    logic [31:0] returned = '0;
+    logic [31:0] probe_data = '0;
+    logic [31:0] data;
+    realtime data_edge;
+    realtime fall;
+    realtime end_edge = 0;
+    bit ended = 0;
+    bit error_first = 0;
+    bit probe_error = 0;
+    int waits = 0;
+    int edge_after = 0;
+    string what;
+
+    ahb_read(address, held);
+    value = edge_word(use_register, held, held);
+    model.register_expect(probe_address, probe_held, mask);
+    probe_value = edge_word(!use_register, probe_held, probe_held);
+    what = $sformatf("%0s of %03h with fabric_rst_n falling %0.3f periods after its data edge",
+                     write ? "write" : "read", address, offset);
+    if (!hold_data) what = {what, ", dropped at the fall"};
+
+    // address edge one and a half periods after this falling edge, data edge one period later
+    @(negedge fabric_clk);
+    data_edge = $realtime + 2.5 * fabric_period_ns;
+    fall = data_edge + offset * fabric_period_ns;
+    fork
+      begin
+        #(fall - $realtime);
+        fabric_rst_n = 0;
+        fall = $realtime;
+        if (!hold_data) ahb_idle();
+        #(RESET_MIN_NS + (chance(50) ? 0.0 : fabric_period_ns * real'(random32() % 1000) / 1000.0));
+        fabric_rst_n = 1;
+      end
+
+      begin
+        @(negedge fabric_clk);
+        if (hold_data || fabric_rst_n) begin
+          ahb_hsel = 1;
+          ahb_htrans = 2'b10;
+          ahb_hwrite = write;
+          ahb_hsize = 3'd2;
+          ahb_haddr = address;
+          #(fabric_period_ns / 4.0);
+          if (!ahb_hreadyout) fail($sformatf("%s: slave not ready at the address edge", what));
+          @(negedge fabric_clk);
+          ahb_hsel = 0;
+          ahb_htrans = 2'b00;
+          ahb_haddr = 12'(random32());
+          ahb_hwrite = random32() % 2;
+          if (hold_data || fabric_rst_n) ahb_hwdata = value;
+
+          // only cycles before the fall are judged, since the master abandons the access there
+          while (!ended && waits <= 40) begin
+            #(fabric_period_ns / 4.0);
+            if (!hold_data && !fabric_rst_n) break;
+            if (fabric_rst_n && ahb_hresp) fail($sformatf("%s: ERROR with the core running", what));
+            if (fabric_rst_n && !ahb_hreadyout && ahb_hrdata != 0) begin
+              fail($sformatf("%s: hrdata %08h in a wait state", what, ahb_hrdata));
+            end
+            if (ahb_hreadyout) begin
+              ended = 1;
+              returned = ahb_hrdata;
+              end_edge = $realtime + fabric_period_ns / 4.0;
+            end else begin
+              waits++;
+            end
+            @(negedge fabric_clk);
+          end
+          if (waits > 40) fail($sformatf("%s: the data phase never ended", what));
+        end
+        ahb_idle();
+      end
+    join
+
+    // a fall within a picosecond of an edge is taken as either side of it
+    ended = ended && end_edge < fall - 0.001;
+    if (ended && waits > 16) fail($sformatf("%s: %0d wait states", what, waits));
+    if (ended && !write && returned != held) fail($sformatf("%s: read %08h, held %08h", what, returned, held));
+
+    // Probe at the set edge after the rise, or the first one that the rise allows. The slave is
+    // in reset until the third edge, so a probe before the fourth gets ERROR. Meanwhile the
+    // in-reset monitor judges only the cycles before the probe's address edge.
+    @(negedge fabric_clk);
+    while (fabric_high_edges < probe_edge - 1) @(negedge fabric_clk);
+    edge_after = fabric_high_edges + 1;
+    if (edge_after < fabric_release_edges) fabric_release_edges = edge_after;
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = probe_write;
+    ahb_hsize = 3'd2;
+    ahb_haddr = probe_address;
+    #(fabric_period_ns / 4.0);
+    if (!ahb_hreadyout || ahb_hresp) begin
+      fail($sformatf("%s: hreadyout %b hresp %b at edge %0d after the rise", what, ahb_hreadyout, ahb_hresp,
+                     edge_after));
+    end
+    @(negedge fabric_clk);
+    ahb_hsel = 0;
+    ahb_htrans = 2'b00;
+    ahb_haddr = 12'(random32());
+    ahb_hwdata = probe_value;
+    waits = 0;
+    forever begin
+      #(fabric_period_ns / 4.0);
+      if (ahb_hreadyout) begin
+        if (ahb_hresp != error_first) begin
+          fail($sformatf("%s: probe ended with hresp %b after hresp %b", what, ahb_hresp, error_first));
+        end
+        probe_error = ahb_hresp;
+        probe_data = ahb_hrdata;
+        break;
+      end
+      if (error_first && !ahb_hresp) fail($sformatf("%s: probe's ERROR withdrawn after its first cycle", what));
+      if (ahb_hrdata != 0) fail($sformatf("%s: probe shows hrdata %08h in a wait state", what, ahb_hrdata));
+      error_first = ahb_hresp;
+      waits++;
+      if (waits > 40) begin
+        fail($sformatf("%s: probe never ended", what));
+        break;
+      end
+      @(negedge fabric_clk);
+    end
+    @(negedge fabric_clk);
+    ahb_idle();
+    fabric_release_edges = FABRIC_RELEASE_EDGES;
+    if (edge_after <= FABRIC_RELEASE_EDGES && !probe_error) begin
+      fail($sformatf("%s: probe at edge %0d after the rise answered OKAY", what, edge_after));
+    end
+    if (edge_after > FABRIC_RELEASE_EDGES && probe_error) begin
+      fail($sformatf("%s: probe at edge %0d after the rise answered ERROR", what, edge_after));
+    end
+    if (probe_error && probe_data != 0) fail($sformatf("%s: probe's ERROR with hrdata %08h", what, probe_data));
+    if (!probe_error && waits > 16) fail($sformatf("%s: probe took %0d wait states", what, waits));
+    outcome[probe_error ? 3 : 4]++;
+
+    if (probe_write && !probe_error) begin
+      if (use_register) model.table_write_begin(node, probe_value);
+      model.register_write(probe_address, probe_value);
+    end
+    if (!probe_write && !probe_error && probe_data != probe_held) begin
+      fail($sformatf("%s: probe read %08h from %03h, expected %08h", what, probe_data, probe_address, probe_held));
+    end
+
+    // what the cut access left behind
+    ahb_read(address, data);
+    if (write && fall < data_edge - 0.001) begin
+      outcome[0]++;
+      if (data != held) fail($sformatf("%s: write done, %03h reads %08h, held %08h", what, address, data, held));
+    end else if (write && ended) begin
+      outcome[1]++;
+      if (data != value) fail($sformatf("%s: write answered OKAY, %03h reads %08h", what, address, data));
+    end else if (write) begin
+      outcome[2]++;
+      if (data != held && data != value) fail($sformatf("%s: %03h reads %08h", what, address, data));
+    end else if (data != held) begin
+      fail($sformatf("%s: %03h changed from %08h to %08h", what, address, held, data));
+    end
+    if (use_register) model.age_tick = data;
+    else model.table_word[node] = data;
+
+    // nothing is replayed later
+    ahb_write(address, edge_word(use_register, data, data));
+    core_wait(40);
+    ahb_check(address);
+    ahb_check(probe_address);
+  endtask
+
+  // Offsets from before the address edge to past the end of the write's data phase, a quarter
+  // period apart with a random part, and a few picoseconds each side of the data edge
+  task automatic data_edge_sweep();
+    int outcome[5] = '{0, 0, 0, 0, 0};
+    real near[4] = '{-0.004, 0.004, -0.03, 0.03};
+    int count = 0;
+
+    for (int i = 0; i < 44; i++) begin
+      real offset = -1.38 + 0.25 * real'(i) + 0.1 * real'(random32() % 1000) / 1000.0;
+      data_edge_access(1, 1, i % 2, offset, count % 6 + 1, (count / 6) % 2 == 0, outcome);
+      count++;
+    end
+    foreach (near[i]) begin
+      data_edge_access(1, 1, i % 2, near[i], count % 6 + 1, (count / 6) % 2 == 0, outcome);
+      count++;
+    end
+
+    // a master that drops the transfer at the fall, and reads
+    for (int i = 0; i < 14; i++) begin
+      real offset = -1.3 + 0.35 * real'(i) + 0.1 * real'(random32() % 1000) / 1000.0;
+      data_edge_access(1, 0, i % 2, offset, count % 6 + 1, (count / 6) % 2 == 0, outcome);
+      count++;
+      data_edge_access(0, i % 2, i % 2, offset + 0.17, count % 6 + 1, (count / 6) % 2 == 0, outcome);
+      count++;
+    end
+    $display("fabric reset at the data edge: %0d accesses; cut writes %0d not done, %0d done, %0d either way",
+             count, outcome[0], outcome[1], outcome[2]);
+    $display("probes after the rise: %0d answered ERROR, %0d served", outcome[3], outcome[4]);
+
+    // the background traffic's age tick again
+    ahb_write(ADDR_AGE_TICK, 32'd8);
+  endtask
+
   // Length of an uncontended access in fabric cycles
   task automatic measure_access();
     logic [31:0] data;
@@ -1582,6 +1833,45 @@
     $display("AHB read takes %0d fabric cycles", ahb_last_cycles);
   endtask
 
+  // Core cycles from a core reset's release to a second core reset that cuts the
+  // node-table clear; -1 draws one from 8 to 240.
+  localparam int CLEAR_CUTS[8] = '{0, 1, 2, 4, -1, -1, 250, 254};
+
+  // A core reset that cuts the node-table clear a given number of core cycles after the
+  // release. The clear starts again from entry 0, so in_ready stays low for READY_EARLIEST
+  // edges after the second release (checked by the monitor), and a node-table read sent
+  // as soon as the slave takes transfers again waits as long and returns 0.
+  task automatic reset_during_clear(bit fabric, int delay);
+    logic [31:0] data;
+    int result;
+    int node = src_nodes[random_range(0, src_nodes.size() - 1)];
+    int answered_edges;
+
+    reset_at_random_phase(1, fabric, RESET_MIN_NS);
+    core_wait(delay);
+    reset_at_random_phase(1, fabric, RESET_MIN_NS);
+    result = 1;
+    for (int tries = 0; tries < 50 && result != 0; tries++) begin
+      ahb_transfer(0, 12'(node * 4), 32'h0, 3'd2, data, result);
+    end
+    answered_edges = core_high_edges;
+    if (result != 0) begin
+      fail($sformatf("node-table read of node %0d after a core reset %0d cycles into the clear never answered OKAY",
+                     node, delay));
+    end else begin
+      if (answered_edges < READY_EARLIEST) begin
+        fail($sformatf("node-table read answered %0d core edges after a core reset %0d cycles into the clear",
+                       answered_edges, delay));
+      end
+      if (data != 32'h0) begin
+        fail($sformatf("node %0d reads %08h after a core reset %0d cycles into the clear", node, data, delay));
+      end
+    end
+    wait_ready();
+    after_core_reset();
+    reset_traffic_setup();
+  endtask
+
   task automatic run_reset(bit core, bit fabric);
     reset_traffic_setup();
     measure_access();
@@ -1601,8 +1891,14 @@
       end
     end
 
+    // core resets that cut the node-table clear, from its first cycles to its last
+    if (core) begin
+      foreach (CLEAR_CUTS[i]) reset_during_clear(fabric, CLEAR_CUTS[i] < 0 ? random_range(8, 240) : CLEAR_CUTS[i]);
+    end
+
     // in each cycle of a read and a write, after odd and even transfer counts
     reset_sweep(core, fabric, ahb_last_cycles + 3);
+    if (fabric && !core) data_edge_sweep();
     if (core && fabric) scan_mode_resets();
     finish_run();
   endtask
@@ -1629,6 +1925,494 @@
     finish_run();
   endtask
 
+  // Drain control
+
+  task automatic wait_launched(int timeout);
+    for (int i = 0; i < timeout && model.pending_records() != 0; i++) core_wait(1);
+  endtask
+
+  function automatic int bursts_of(int node, output int length, output longint index);
+    int count = 0;
+    length = -1;
+    index = -1;
+    foreach (model.burst_log[i]) begin
+      if (model.burst_log[i].node == node) begin
+        count++;
+        length = model.burst_log[i].records.size();
+        index = model.burst_log[i].index;
+      end
+    end
+    return count;
+  endfunction
+
+  // Each node launched exactly one burst, of the given length, since the log was cleared
+  function automatic void expect_one_burst(string what, int node, int length);
+    int seen;
+    longint index;
+    int count = bursts_of(node, seen, index);
+    if (count != 1 || seen != length) begin
+      fail($sformatf("%s: node %0d launched %0d bursts (last of %0d records), expected one of %0d", what, node, count,
+                     seen, length));
+    end
+  endfunction
+
+  function automatic longint launch_index(int node);
+    int length;
+    longint index;
+    void'(bursts_of(node, length, index));
+    return index;
+  endfunction
+
+  task automatic write_control(logic [31:0] value);
+    ahb_write(ADDR_CONTROL, value);
+    ahb_check(ADDR_CONTROL);
+  endtask
+
+  // CONTROL and the words around it
+  task automatic drain_registers();
+    ahb_check(ADDR_ID);
+    ahb_check(ADDR_CONTROL);
+    write_control(32'h1);
+    write_control(32'h0);
+    write_control(32'hFFFF_FFFF);
+    write_control(32'hFFFF_FFFE);
+    write_control(32'h8000_0001);
+    ahb_write(ADDR_DROPPED, 32'h1);
+    ahb_check(ADDR_CONTROL);
+    ahb_write(ADDR_CONTROL, 32'h0);
+    for (int i = 0; i < 2; i++) begin
+      logic [11:0] address = (i == 0) ? 12'h418 : 12'h41C;
+      ahb_write(address, 32'hFFFF_FFFF);
+      ahb_check(address);
+      ahb_check(ADDR_CONTROL);
+    end
+    ahb_check(ADDR_ID);
+  endtask
+
+  // Drain bound: banks hold one or two open bins, nothing is in flight and the lanes are idle.
+  // The youngest bin of a two-bin bank closes last; its close is traced and counted in core
+  // edges from the end of the CONTROL write's data phase.
+  task automatic drain_bound(int trials, output int worst);
+    int pool[16][$];
+    int limit_of[256];
+
+    worst = -1000;
+    for (int bank = 0; bank < 16; bank++) begin
+      for (int i = 0; i < 6; i++) begin
+        int node = node_of_bank(bank, i);
+        int limit = random_range(2, 32);
+        int age = chance(50) ? 0 : random_range(100, 255);
+        set_node(node, MODE_COALESCE, limit, age, 0);
+        limit_of[node] = limit;
+        pool[bank].push_back(node);
+      end
+    end
+    ahb_write(ADDR_AGE_TICK, 32'd64);
+    lane_ready_pct = 100;
+    model.keep_log = 1;
+
+    for (int trial = 0; trial < trials; trial++) begin
+      int banks[$];
+      int older[$];
+      int younger[$];
+      int fill_of[256];
+      int traced = -1;
+      int traced_port = trial % 4;
+      int total = 0;
+      int slot = 0;
+      longint key;
+      longint end_edge;
+      longint close_edge;
+      logic [31:0] status;
+      logic [31:0] ingress;
+      logic [31:0] close;
+      int figure;
+
+      for (int bank = 0; bank < 16; bank++) banks.push_back(bank);
+      banks.shuffle();
+      repeat (16 - random_range(1, 16)) void'(banks.pop_back());
+      foreach (banks[i]) begin
+        int choice[$];
+        choice = pool[banks[i]];
+        choice.shuffle();
+        older.push_back(choice[0]);
+        if (i == 0 || chance(50)) younger.push_back(choice[1]);
+      end
+      foreach (older[i]) fill_of[older[i]] = random_range(1, limit_of[older[i]] - 1);
+      foreach (younger[i]) fill_of[younger[i]] = random_range(1, limit_of[younger[i]] - 1);
+      traced = younger[random_range(0, younger.size() - 1)];
+      model.burst_log.delete();
+
+      // older bins, then the trace, then the younger bins
+      foreach (older[i]) begin
+        repeat (fill_of[older[i]]) port_queue[slot++ % 4].push_back(older[i]);
+        total += fill_of[older[i]];
+      end
+      wait_sources_idle(1000);
+      core_wait(2);
+      ahb_write(ADDR_TRACE_CTRL, 32'h100 | traced);
+      key = record_key(make_record(traced_port, model.epoch, traced, 0, port_seq[traced_port]));
+      repeat (fill_of[traced]) port_queue[traced_port].push_back(traced);
+      total += fill_of[traced];
+      foreach (younger[i]) begin
+        if (younger[i] == traced) continue;
+        repeat (fill_of[younger[i]]) port_queue[slot++ % 4].push_back(younger[i]);
+        total += fill_of[younger[i]];
+      end
+      wait_sources_idle(1000);
+      core_wait(20);
+      ahb_read(ADDR_TRACE_STATUS, status);
+      if (model.pending_records() != total || model.burst_log.size() != 0 || status[4:0] != 5'h03) begin
+        fail($sformatf("drain trial %0d: before the write %0d of %0d records wait, %0d bursts, TRACE_STATUS %02h", trial,
+                       model.pending_records(), total, model.burst_log.size(), status[4:0]));
+      end
+
+      // set DRAIN and count from the end of the write's data phase
+      ahb_write(ADDR_CONTROL, 32'h1);
+      end_edge = edge_before(ahb_complete_time);
+      wait_launched(500);
+      ahb_read(ADDR_TRACE_STATUS, status);
+      ahb_read(ADDR_TRACE_INGRESS, ingress);
+      ahb_read(ADDR_TRACE_CLOSE, close);
+      ahb_write(ADDR_CONTROL, 32'h0);
+      if (model.pending_records() != 0) begin
+        fail($sformatf("drain trial %0d: %0d records still wait after DRAIN was set", trial, model.pending_records()));
+        worst = 1000;
+        continue;
+      end
+      if (!status[2] || status[4] || !accept_cycle_of.exists(key) || end_edge < 0) begin
+        fail($sformatf("drain trial %0d: TRACE_STATUS %02h, traced record seen %0d, data phase edge %0d", trial,
+                       status[4:0], accept_cycle_of.exists(key), end_edge));
+        worst = 1000;
+        continue;
+      end
+      close_edge = longint'(close) - (longint'(ingress) - accept_cycle_of[key]);
+      figure = int'(close_edge - end_edge);
+      if (figure > worst) worst = figure;
+      $display("drain trial %0d: %0d banks, %0d open bins, %0d records; node %0d closed %0d edges from the end of the write",
+               trial, older.size(), older.size() + younger.size(), total, traced, figure);
+      foreach (older[i]) expect_one_burst($sformatf("drain trial %0d", trial), older[i], fill_of[older[i]]);
+      foreach (younger[i]) expect_one_burst($sformatf("drain trial %0d", trial), younger[i], fill_of[younger[i]]);
+    end
+    model.keep_log = 0;
+  endtask
+
+  // Bins of age limit 0, and of age limit 1 with the age ticks stopped, wait until DRAIN is set
+  task automatic drain_idle_bins();
+    int nodes[4];
+    int fills[4];
+    int total = 0;
+    ahb_write(ADDR_AGE_TICK, 32'd0);
+    model.keep_log = 1;
+    model.burst_log.delete();
+    foreach (nodes[i]) begin
+      nodes[i] = node_of_bank(3 * i + 1, 9);
+      fills[i] = random_range(1, 15);
+      set_node(nodes[i], MODE_COALESCE, 16, (i < 2) ? 0 : 1, 0);
+      repeat (fills[i]) port_queue[i].push_back(nodes[i]);
+      total += fills[i];
+    end
+    wait_sources_idle(200);
+    core_wait(300);
+    if (model.pending_records() != total) begin
+      fail($sformatf("idle bins: %0d of %0d records launched with DRAIN at 0", total - model.pending_records(), total));
+    end
+    write_control(32'h1);
+    wait_launched(200);
+    foreach (nodes[i]) expect_one_burst("idle bins", nodes[i], fills[i]);
+    write_control(32'h0);
+    ahb_write(ADDR_AGE_TICK, 32'd64);
+    model.keep_log = 0;
+  endtask
+
+  // Eviction pending: both bins of a bank open and a record of a third node arriving around the
+  // CONTROL write. The oldest bin goes first; a third node that does not fill its bin closes last.
+  task automatic drain_eviction();
+    int bank = 6;
+    int older = node_of_bank(bank, 1);
+    int younger = node_of_bank(bank, 2);
+    int late[2];
+    late[0] = node_of_bank(bank, 3);
+    late[1] = node_of_bank(bank, 4);
+    set_node(older, MODE_COALESCE, 32, 0, 0);
+    set_node(younger, MODE_COALESCE, 32, 0, 0);
+    set_node(late[0], MODE_COALESCE, 32, 0, 0);
+    set_node(late[1], MODE_COALESCE, 1, 0, 0);
+    model.keep_log = 1;
+    for (int delay = 0; delay < 24; delay++) begin
+      int third = late[delay % 2];
+      model.burst_log.delete();
+      repeat (3) port_queue[0].push_back(older);
+      wait_sources_idle(100);
+      repeat (2) port_queue[1].push_back(younger);
+      wait_sources_idle(100);
+      core_wait(10);
+      fork
+        ahb_write(ADDR_CONTROL, 32'h1);
+        begin
+          core_wait(delay / 2);
+          port_queue[2 + delay % 2].push_back(third);
+        end
+      join
+      wait_sources_idle(100);
+      wait_launched(300);
+      expect_one_burst($sformatf("eviction %0d", delay), older, 3);
+      expect_one_burst($sformatf("eviction %0d", delay), younger, 2);
+      expect_one_burst($sformatf("eviction %0d", delay), third, 1);
+      if (launch_index(older) > launch_index(younger) || launch_index(older) > launch_index(third) ||
+          (delay % 2 == 0 && launch_index(younger) > launch_index(third))) begin
+        fail($sformatf("eviction %0d: launch numbers %0d %0d %0d for the older, younger and arriving node", delay,
+                       launch_index(older), launch_index(younger), launch_index(third)));
+      end
+      ahb_write(ADDR_CONTROL, 32'h0);
+    end
+    model.keep_log = 0;
+  endtask
+
+  // Storage full: one burst of the bank is held on a lane, another waits, and two open bins hold
+  // the other chunks, so no early close is allowed. DRAIN closes them with the lanes still held.
+  task automatic drain_storage_full();
+    int bank = 11;
+    int held = node_of_bank(bank, 4);
+    int waiting = node_of_bank(bank, 5);
+    int older = node_of_bank(bank, 6);
+    int younger = node_of_bank(bank, 7);
+    int late = node_of_bank(bank, 8);
+    bit shown;
+    logic [31:0] status;
+
+    set_node(held, MODE_COALESCE, 32, 0, 0);
+    set_node(waiting, MODE_COALESCE, 32, 0, 0);
+    set_node(older, MODE_COALESCE, 32, 0, 0);
+    set_node(younger, MODE_COALESCE, 32, 0, 0);
+    set_node(late, MODE_COALESCE, 32, 0, 0);
+    model.keep_log = 1;
+    model.burst_log.delete();
+    lane_ready_pct = 0;
+    repeat (32) port_queue[0].push_back(held);
+    wait_sources_idle(300);
+    shown = 0;
+    for (int i = 0; i < 200 && !shown; i++) begin
+      for (int k = 0; k < 4; k++) if (lane_valid[k] && lane_node[8*k+:8] == 8'(held)) shown = 1;
+      core_wait(1);
+    end
+    if (!shown) fail("storage full: the first burst never reached a lane");
+    repeat (32) port_queue[1].push_back(waiting);
+    repeat (31) port_queue[2].push_back(older);
+    wait_sources_idle(300);
+    ahb_write(ADDR_TRACE_CTRL, 32'h100 | younger);
+    repeat (31) port_queue[3].push_back(younger);
+    wait_sources_idle(300);
+    core_wait(100);
+    ahb_read(ADDR_TRACE_STATUS, status);
+    if (status[4:0] != 5'h03) fail($sformatf("storage full: TRACE_STATUS %02h before DRAIN, the bin must stay open", status[4:0]));
+
+    // with DRAIN set the open bins close while the lanes are still held; records of the bank that
+    // come after it wait for storage
+    write_control(32'h1);
+    core_wait(20);
+    ahb_read(ADDR_TRACE_STATUS, status);
+    if (status[4:0] != 5'h07) fail($sformatf("storage full: TRACE_STATUS %02h after DRAIN with the lanes held", status[4:0]));
+    port_queue[0].push_back(late);
+    repeat (3) port_queue[1].push_back(older);
+    core_wait(50);
+    lane_ready_pct = 100;
+    wait_sources_idle(500);
+    wait_launched(1000);
+    expect_one_burst("storage full", held, 32);
+    expect_one_burst("storage full", waiting, 32);
+    expect_one_burst("storage full", younger, 31);
+    expect_one_burst("storage full", late, 1);
+    begin
+      int full_bins = 0;
+      foreach (model.burst_log[i]) begin
+        if (model.burst_log[i].node == older && model.burst_log[i].records.size() == 31) full_bins++;
+      end
+      if (full_bins != 1) fail($sformatf("storage full: %0d bursts of the older bin's 31 records", full_bins));
+    end
+    write_control(32'h0);
+    model.keep_log = 0;
+  endtask
+
+  // Traffic on every port while DRAIN is set, held, and set and cleared again
+  task automatic drain_traffic();
+    real ingress_rate;
+    real lane_rate;
+    longint start[4];
+    src_nodes.delete();
+    for (int bank = 0; bank < 16; bank++) begin
+      for (int i = 0; i < 3; i++) begin
+        int node = node_of_bank(bank, 10 + i);
+        set_node(node, MODE_COALESCE, random_range(1, 32), (i == 0) ? 0 : random_range(2, 6), 0);
+        src_nodes.push_back(node);
+      end
+    end
+    ahb_write(ADDR_AGE_TICK, 32'd16);
+    src_valid_pct = 100;
+    lane_ready_pct = 100;
+    sources(1, -1);
+    core_wait(300);
+    write_control(32'h1);
+    foreach (start[p]) start[p] = accepted_port[p];
+    measure(1000, -1, ingress_rate, lane_rate);
+    $display("DRAIN at 1, every port busy: %0.3f records per cycle taken, %0.3f launched", ingress_rate, lane_rate);
+    foreach (start[p]) begin
+      if (accepted_port[p] == start[p]) fail($sformatf("port %0d took no record while DRAIN was 1", p));
+    end
+    lane_ready_pct = 70;
+    core_wait(800);
+    for (int i = 0; i < 12; i++) begin
+      core_wait(random_range(20, 250));
+      write_control({random32() & 32'hFFFF_FFFE, 1'(i % 2)});
+    end
+    lane_ready_pct = 100;
+    src_valid_pct = 100;
+    sources(0, 0);
+    wait_sources_idle(500);
+    write_control(32'h1);
+    wait_launched(3000);
+    if (model.pending_records() != 0) fail($sformatf("%0d records never launched after traffic with DRAIN", model.pending_records()));
+    write_control(32'h0);
+    src_nodes.delete();
+  endtask
+
+  // Core reset with DRAIN set and during CONTROL writes; afterwards bins close only by the usual causes
+  task automatic drain_core_reset();
+    int node = node_of_bank(13, 14);
+    logic [31:0] data;
+    logic [31:0] status;
+    int result;
+
+    reset_traffic_setup();
+    core_wait(200);
+    write_control(32'h1);
+    core_wait(random_range(50, 200));
+    reset_at_random_phase(1, 0, RESET_MIN_NS);
+    wait_ready();
+    after_core_reset();
+    ahb_check(ADDR_CONTROL);
+
+    // a write of CONTROL cut by a core reset is undone by it
+    for (int delay = 0; delay < 10; delay++) begin
+      fork
+        ahb_transfer(1, ADDR_CONTROL, 32'h1, 3'd2, data, result);
+        begin
+          repeat (delay) @(negedge fabric_clk);
+          #(fabric_period_ns * (0.1 + 0.3 * real'(random32() % 1000) / 1000.0));
+          pulse_reset(1, 0, RESET_MIN_NS);
+        end
+      join
+      ahb_idle();
+      wait_ready();
+      ahb_check(ADDR_CONTROL);
+    end
+
+    // and one cut by a fabric reset is done only if its data edge came first
+    for (int delay = 0; delay < 10; delay++) begin
+      fork
+        ahb_transfer(1, ADDR_CONTROL, 32'h1, 3'd2, data, result);
+        begin
+          repeat (delay) @(negedge fabric_clk);
+          #(fabric_period_ns * (0.1 + 0.3 * real'(random32() % 1000) / 1000.0));
+          pulse_reset(0, 1, RESET_MIN_NS);
+        end
+      join
+      ahb_idle();
+      ahb_read(ADDR_CONTROL, data);
+      if (result == 1 || (result == 0 && data != 32'h1) || (data & 32'hFFFF_FFFE) != 0) begin
+        fail($sformatf("CONTROL write cut by a fabric reset answered %0d, CONTROL reads %08h", result, data));
+      end
+      model.control = data;
+      write_control(32'h0);
+    end
+
+    // no drain after the reset: a bin short of its limit stays open, then closes full
+    set_node(node, MODE_COALESCE, 8, 0, 0);
+    model.keep_log = 1;
+    model.burst_log.delete();
+    ahb_write(ADDR_TRACE_CTRL, 32'h100 | node);
+    repeat (5) port_queue[0].push_back(node);
+    wait_sources_idle(100);
+    core_wait(300);
+    ahb_read(ADDR_TRACE_STATUS, status);
+    if (status[4:0] != 5'h03 || model.pending_records() != 5) begin
+      fail($sformatf("after the reset: TRACE_STATUS %02h, %0d of 5 records waiting", status[4:0], model.pending_records()));
+    end
+    repeat (3) port_queue[1].push_back(node);
+    wait_sources_idle(100);
+    wait_launched(200);
+    ahb_read(ADDR_TRACE_STATUS, status);
+    if (status[4:0] != 5'h1F) fail($sformatf("after the reset: TRACE_STATUS %02h, a full close expected", status[4:0]));
+    expect_one_burst("after the reset", node, 8);
+    model.keep_log = 0;
+  endtask
+
+  // CONTROL written during the node-table clear after a core reset. A register access is served at
+  // once, so each access completes and STATUS still shows the clear running. DRAIN keeps its value
+  // through the end of the clear and closes a bin of age limit 0.
+  task automatic drain_during_clear();
+    int node = node_of_bank(7, 15);
+    logic [31:0] status;
+    int start;
+
+    for (int trial = 0; trial < 3; trial++) begin
+      sources(0, 0);
+      wait_sources_idle(500);
+      reset_at_random_phase(1, 0, RESET_MIN_NS);
+
+      // past the fabric's view of the reset, well inside the clear
+      start = random_range(16, 60);
+      while (core_high_edges < start) @(negedge core_clk);
+      write_control(32'h1);
+      if (trial == 1) write_control(32'h0);
+      if (trial == 2) write_control(32'hFFFF_FFFF);
+      ahb_read(ADDR_STATUS, status);
+      $display("CONTROL during the clear, trial %0d: accesses from edge %0d to %0d after the reset, STATUS %08h", trial,
+               start, core_high_edges, status);
+      if (status != 32'h0000_4000 || core_high_edges >= READY_EARLIEST) begin
+        fail($sformatf("CONTROL during the clear: accesses from edge %0d done at edge %0d, STATUS %08h", start,
+                       core_high_edges, status));
+      end
+
+      wait_ready();
+      after_core_reset();
+      ahb_check(ADDR_CONTROL);
+    end
+
+    // DRAIN is 1 from the last trial
+    model.keep_log = 1;
+    model.burst_log.delete();
+    set_node(node, MODE_COALESCE, 16, 0, 0);
+    repeat (3) port_queue[2].push_back(node);
+    wait_sources_idle(100);
+    wait_launched(200);
+    if (model.pending_records() != 0) begin
+      fail($sformatf("CONTROL during the clear: %0d of 3 records of an age limit 0 node still wait with DRAIN at 1",
+                     model.pending_records()));
+    end
+    write_control(32'h0);
+    model.keep_log = 0;
+  endtask
+
+  task automatic run_drain();
+    int worst;
+    watch_loads = 1;
+    drain_registers();
+    drain_bound(36, worst);
+    $display("FIGURE drain_cycles %0d", worst);
+    if (worst > 0) fail($sformatf("a bin was still open %0d edges after the CONTROL write's data phase", worst));
+    drain_idle_bins();
+    drain_eviction();
+    drain_storage_full();
+    drain_traffic();
+    drain_core_reset();
+    drain_during_clear();
+
+    // bins of age limit 0 close at the end by the drain
+    ahb_write(ADDR_CONTROL, 32'h1);
+    finish_run();
+  endtask
+
   // Watchdog
   longint watchdog_cycles = 200000;
   always @(negedge core_clk) begin
@@ -1703,6 +2487,7 @@
       "reset_fabric": run_reset(0, 1);
       "reset_both": run_reset(1, 1);
       "reset_random": run_reset_random();
+      "drain": run_drain();
       default: begin
         $display("unknown test %s", test_name);
         $display("BENCH FAIL");
