# Deliberate test bug (mutant for the drain testbench): DRAIN resets to 1
--- a/rtl/wgc_config.sv
+++ b/rtl/wgc_config.sv
@@ -200,7 +200,7 @@
   // drain control
   always_ff @(posedge clk) begin
     if (rst) begin
-      drain_request <= 1'b0;
+      drain_request <= 1'b1;
     end else if (register_write && access_address == ADDRESS_CONTROL) begin
       drain_request <= access_wdata[0];
     end
