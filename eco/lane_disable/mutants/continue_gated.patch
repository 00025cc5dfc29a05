# Deliberate test bug (mutant for the lane disable testbench): the disable also stops a burst in progress (lane_continue gated)
--- a/rtl/wgc_launch.sv
+++ b/rtl/wgc_launch.sv
@@ -142,7 +142,7 @@
   end
 
   assign lane_free = ~lane_open & credit_ok & ~lane_disable_q;
-  assign lane_continue = lane_open & credit_ok;
+  assign lane_continue = lane_open & credit_ok & ~lane_disable_q;
   // A requester still shows the entry it pops in the cycle after read_first, so in that cycle we
   // look at its second entry instead. A bank with a burst still issuing waits, because it has one
   // read port.
