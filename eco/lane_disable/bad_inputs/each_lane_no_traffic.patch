# Bad input for the guard that at least two of the four disables meet a burst on their lane:
# the section's sources send nothing, so no disable meets a burst
# run: +test=lane_disable +seed=12 +section=each_lane
# expect: fewer than two lanes were disabled with a burst on them
--- a/tb/wgc_tb.sv
+++ b/tb/wgc_tb.sv
@@ -2617,7 +2617,7 @@
     int order[$] = {0, 1, 2, 3};
     int mid_burst = 0;
 
-    src_valid_pct = 100;
+    src_valid_pct = 0;
     lane_ready_pct = 80;
     sources(1, -1);
     core_wait(200);
