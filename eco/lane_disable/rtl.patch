--- a/rtl/wgc.sv
+++ b/rtl/wgc.sv
@@ -88,6 +88,7 @@
   logic [NUM_PORTS-1:0][31:0] table_rdata;
   logic                   age_tick;
   logic                   drain_request;
+  logic [NUM_LANES-1:0]   lane_disable;
   logic                   trace_open;
   logic [7:0]             trace_node;
   logic [NUM_PORTS-1:0]   trace_load;
@@ -144,6 +145,7 @@
     .table_rdata        (table_rdata[0]),
     .age_tick           (age_tick),
     .drain_request      (drain_request),
+    .lane_disable       (lane_disable),
     .trace_open         (trace_open),
     .trace_node         (trace_node),
     .trace_load         (trace_load),
@@ -328,6 +330,7 @@
     .rst                (core_rst),
     .port_hold          (core_port_hold),
     .scan_en            (scan_en),
+    .lane_disable       (lane_disable),
     .launch_request     (launch_request),
     .launch_urgent      (launch_urgent),
     .launch_node        (launch_node),
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -36,6 +36,9 @@
   output logic                 age_tick,
   output logic                 drain_request,
 
+  // launch lanes
+  output logic [NUM_LANES-1:0] lane_disable,
+
   // trace
   output logic                 trace_open,
   output logic [7:0]           trace_node,
@@ -58,6 +61,7 @@
   localparam logic [9:0] ADDRESS_CPL_ERRORS = 10'h103;
   localparam logic [9:0] ADDRESS_DROPPED = 10'h104;
   localparam logic [9:0] ADDRESS_CONTROL = 10'h105;
+  localparam logic [9:0] ADDRESS_LANE_DISABLE = 10'h106;
   localparam logic [9:0] ADDRESS_TRACE_CTRL = 10'h108;
   localparam logic [9:0] ADDRESS_TRACE_STATUS = 10'h109;
   localparam logic [9:0] ADDRESS_TRACE_INGRESS = 10'h10A;
@@ -66,7 +70,7 @@
   localparam logic [9:0] ADDRESS_TRACE_LANE = 10'h10D;
   localparam logic [9:0] ADDRESS_CYCLE = 10'h10E;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5747_4302;
+  localparam logic [31:0] BLOCK_ID = 32'h5747_4303;
   localparam logic [15:0] AGE_TICK_RESET = 16'h0040;
 
   logic [9:0]  access_address;
@@ -206,6 +210,15 @@
     end
   end
 
+  // lane disable
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lane_disable <= '0;
+    end else if (register_write && access_address == ADDRESS_LANE_DISABLE) begin
+      lane_disable <= access_wdata[NUM_LANES-1:0];
+    end
+  end
+
   // error counters
   // A write clears the count; events of the same cycle are counted after the clear.
   always_comb begin
@@ -277,6 +290,7 @@
       ADDRESS_CPL_ERRORS: register_rdata = {16'd0, cpl_errors};
       ADDRESS_DROPPED: register_rdata = {16'd0, dropped};
       ADDRESS_CONTROL: register_rdata = {31'd0, drain_request};
+      ADDRESS_LANE_DISABLE: register_rdata = {{(32 - NUM_LANES){1'b0}}, lane_disable};
       ADDRESS_TRACE_CTRL: register_rdata = {23'd0, trace_armed && !trace_status[0], trace_node};
       ADDRESS_TRACE_STATUS: register_rdata = {27'd0, trace_status};
       ADDRESS_TRACE_INGRESS: register_rdata = trace_ingress;
--- a/rtl/wgc_launch.sv
+++ b/rtl/wgc_launch.sv
@@ -14,6 +14,7 @@
   input  logic                                   rst,
   input  logic                                   port_hold,
   input  logic                                   scan_en,
+  input  logic [NUM_LANES-1:0]                   lane_disable,
 
   // requesters: banks 0 to 15, shared input 16
   input  logic [NUM_REQUESTERS-1:0]              launch_request,
@@ -71,6 +72,7 @@
   logic [NUM_REQUESTERS-1:0]                     view_trace;
   logic [7:0]                                    view_shared_group;
 
+  logic [NUM_LANES-1:0]                          lane_disable_q;
   logic [NUM_LANES-1:0]                          credit_ok;
   logic [NUM_LANES-1:0]                          lane_free;
   logic [NUM_LANES-1:0]                          lane_continue;
@@ -132,7 +134,17 @@
     end
   end
 
-  assign lane_free = ~lane_open & credit_ok;
+  // The configuration unit sits far from the arbiter, so its LANE_DISABLE register reaches the
+  // grant through a copy here, one cycle later.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lane_disable_q <= '0;
+    end else begin
+      lane_disable_q <= lane_disable;
+    end
+  end
+
+  assign lane_free = ~lane_open & credit_ok & ~lane_disable_q;
   assign lane_continue = lane_open & credit_ok;
   // A requester still shows the entry it pops in the cycle after read_first, so in that cycle we
   // look at its second entry instead. A bank with a burst still issuing waits, because it has one
