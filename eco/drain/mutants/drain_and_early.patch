# Deliberate test bug (mutant for the drain testbench): the DRAIN term is ANDed with the early-close term instead of ORed
--- a/rtl/wgc_bank.sv
+++ b/rtl/wgc_bank.sv
@@ -207,7 +207,7 @@
   // Drain close: every chunk sits in an open bin and nothing is being read, so we launch the oldest
   // bin early. This staggers bins that fill side by side, and their reads start before the pool runs dry.
   // DRAIN asks for the same close in every cycle.
-  assign drain = ((!chunk_ready && burst_idle) || drain_request) && (bin_open != '0);
+  assign drain = ((!chunk_ready && burst_idle) && drain_request) && (bin_open != '0);
 
   // close select
   // A bin that closes by age in the cycle it takes a record closes with that record in it, so a node
