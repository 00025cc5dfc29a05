# Deliberate test bug (mutant for the lane disable testbench): LANE_DISABLE reads 0
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -290,7 +290,7 @@
       ADDRESS_CPL_ERRORS: register_rdata = {16'd0, cpl_errors};
       ADDRESS_DROPPED: register_rdata = {16'd0, dropped};
       ADDRESS_CONTROL: register_rdata = {31'd0, drain_request};
-      ADDRESS_LANE_DISABLE: register_rdata = {{(32 - NUM_LANES){1'b0}}, lane_disable};
+      ADDRESS_LANE_DISABLE: register_rdata = 32'd0;
       ADDRESS_TRACE_CTRL: register_rdata = {23'd0, trace_armed && !trace_status[0], trace_node};
       ADDRESS_TRACE_STATUS: register_rdata = {27'd0, trace_status};
       ADDRESS_TRACE_INGRESS: register_rdata = trace_ingress;
