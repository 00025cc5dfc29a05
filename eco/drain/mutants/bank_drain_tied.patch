# Deliberate test bug (mutant for the drain testbench): the banks' DRAIN input tied to 0
--- a/rtl/wgc.sv
+++ b/rtl/wgc.sv
@@ -263,7 +263,7 @@
       .rst                (core_rst),
       .scan_en            (scan_en),
       .age_tick           (age_tick),
-      .drain_request      (drain_request),
+      .drain_request      (1'b0),
       .station_valid      (station_valid),
       .station_entry      (station_entry),
       .station_bank       (station_bank),
