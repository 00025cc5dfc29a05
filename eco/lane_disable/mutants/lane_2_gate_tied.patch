# Deliberate test bug (mutant for the lane disable testbench): lane 2's grant gate tied open, so its disable bit does nothing
--- a/rtl/wgc_launch.sv
+++ b/rtl/wgc_launch.sv
@@ -141,7 +141,7 @@
     end
   end
 
-  assign lane_free = ~lane_open & credit_ok & ~lane_disable_q;
+  assign lane_free = ~lane_open & credit_ok & ~(lane_disable_q & 4'b1011);
   assign lane_continue = lane_open & credit_ok;
   // A requester still shows the entry it pops in the cycle after read_first, so in that cycle we
   // look at its second entry instead. A bank with a burst still issuing waits, because it has one
