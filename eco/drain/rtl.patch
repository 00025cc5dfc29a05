--- a/rtl/wgc.sv
+++ b/rtl/wgc.sv
@@ -87,6 +87,7 @@
   logic [31:0]            table_wdata;
   logic [NUM_PORTS-1:0][31:0] table_rdata;
   logic                   age_tick;
+  logic                   drain_request;
   logic                   trace_open;
   logic [7:0]             trace_node;
   logic [NUM_PORTS-1:0]   trace_load;
@@ -142,6 +143,7 @@
     .table_wdata        (table_wdata),
     .table_rdata        (table_rdata[0]),
     .age_tick           (age_tick),
+    .drain_request      (drain_request),
     .trace_open         (trace_open),
     .trace_node         (trace_node),
     .trace_load         (trace_load),
@@ -262,6 +264,7 @@
       .rst                (core_rst),
       .scan_en            (scan_en),
       .age_tick           (age_tick),
+      .drain_request      (drain_request),
       .station_valid      (station_valid),
       .station_entry      (station_entry),
       .station_bank       (station_bank),
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -34,6 +34,7 @@
 
   // banks
   output logic                 age_tick,
+  output logic                 drain_request,
 
   // trace
   output logic                 trace_open,
@@ -56,6 +57,7 @@
   localparam logic [9:0] ADDRESS_STATUS = 10'h102;
   localparam logic [9:0] ADDRESS_CPL_ERRORS = 10'h103;
   localparam logic [9:0] ADDRESS_DROPPED = 10'h104;
+  localparam logic [9:0] ADDRESS_CONTROL = 10'h105;
   localparam logic [9:0] ADDRESS_TRACE_CTRL = 10'h108;
   localparam logic [9:0] ADDRESS_TRACE_STATUS = 10'h109;
   localparam logic [9:0] ADDRESS_TRACE_INGRESS = 10'h10A;
@@ -64,7 +66,7 @@
   localparam logic [9:0] ADDRESS_TRACE_LANE = 10'h10D;
   localparam logic [9:0] ADDRESS_CYCLE = 10'h10E;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5747_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5747_4302;
   localparam logic [15:0] AGE_TICK_RESET = 16'h0040;
 
   logic [9:0]  access_address;
@@ -195,6 +197,15 @@
     end
   end
 
+  // drain control
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drain_request <= 1'b0;
+    end else if (register_write && access_address == ADDRESS_CONTROL) begin
+      drain_request <= access_wdata[0];
+    end
+  end
+
   // error counters
   // A write clears the count; events of the same cycle are counted after the clear.
   always_comb begin
@@ -265,6 +276,7 @@
       ADDRESS_STATUS: register_rdata = {17'd0, free_count, 7'd0, table_ready};
       ADDRESS_CPL_ERRORS: register_rdata = {16'd0, cpl_errors};
       ADDRESS_DROPPED: register_rdata = {16'd0, dropped};
+      ADDRESS_CONTROL: register_rdata = {31'd0, drain_request};
       ADDRESS_TRACE_CTRL: register_rdata = {23'd0, trace_armed && !trace_status[0], trace_node};
       ADDRESS_TRACE_STATUS: register_rdata = {27'd0, trace_status};
       ADDRESS_TRACE_INGRESS: register_rdata = trace_ingress;
--- a/rtl/wgc_bank.sv
+++ b/rtl/wgc_bank.sv
@@ -4,7 +4,7 @@
 // list and fill level, and updates the fill level together with precomputed "next record fills the
 // bin" and "next record starts a chunk" flags, so a record of the same node in the next cycle sees the
 // new count. One bin closes a cycle at most: a full close goes first, then an eviction, then an age
-// close, then a drain close.
+// close, then a drain close. The drain close also serves the CONTROL register's DRAIN bit.
 module wgc_bank
   import wgc_pkg::*;
 #(
@@ -15,6 +15,7 @@
   input  logic                      rst,
   input  logic                      scan_en,
   input  logic                      age_tick,
+  input  logic                      drain_request,
 
   // trunk station
   input  logic [NUM_PORTS-1:0]      station_valid,
@@ -229,7 +230,8 @@
     assign store_low = !chunk_ready;
   end
 
-  assign drain = store_low && burst_idle && (bin_open != '0);
+  // DRAIN asks for the same close in every cycle.
+  assign drain = ((store_low && burst_idle) || drain_request) && (bin_open != '0);
 
   // close select
   // A bin that closes by age in the cycle it takes a record closes with that record in it, so a node
