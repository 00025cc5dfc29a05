# Bad input for the check that a LANE_DISABLE write in the node-table clear is served at once:
# register accesses wait for the clear's end, as node-table accesses do
# run: +test=lane_disable +seed=12 +section=registers
# expect: LANE_DISABLE write not served at once in the clear
--- a/rtl/wgc_config_link.sv
+++ b/rtl/wgc_config_link.sv
@@ -109,7 +109,7 @@
 
     case (state)
       STATE_ACCESS: begin
-        if (!access_table) begin
+        if (!access_table && table_ready) begin
           register_write = access_write;
           rdata_load = !access_write;
           done = 1'b1;
