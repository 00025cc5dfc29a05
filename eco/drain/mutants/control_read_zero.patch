# Deliberate test bug (mutant for the drain testbench): CONTROL reads DRAIN as 0
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -276,7 +276,7 @@
       ADDRESS_STATUS: register_rdata = {17'd0, free_count, 7'd0, table_ready};
       ADDRESS_CPL_ERRORS: register_rdata = {16'd0, cpl_errors};
       ADDRESS_DROPPED: register_rdata = {16'd0, dropped};
-      ADDRESS_CONTROL: register_rdata = {31'd0, drain_request};
+      ADDRESS_CONTROL: register_rdata = {31'd0, 1'b0};
       ADDRESS_TRACE_CTRL: register_rdata = {23'd0, trace_armed && !trace_status[0], trace_node};
       ADDRESS_TRACE_STATUS: register_rdata = {27'd0, trace_status};
       ADDRESS_TRACE_INGRESS: register_rdata = trace_ingress;
