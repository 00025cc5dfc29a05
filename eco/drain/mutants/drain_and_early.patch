# Deliberate test bug (mutant for the drain testbench): the DRAIN term is ANDed with the early-close term instead of ORed
--- a/rtl/wgc_bank.sv
+++ b/rtl/wgc_bank.sv
@@ -230,7 +230,7 @@
   end
 
   // DRAIN asks for the same close in every cycle.
-  assign drain = ((store_low && burst_idle) || drain_request) && (bin_open != '0);
+  assign drain = ((store_low && burst_idle) && drain_request) && (bin_open != '0);
 
   // close select
   // A bin that closes by age in the cycle it takes a record closes with that record in it, so a node
