# Bad input for the check that bins of age limit 0 stay open with DRAIN at 0: an age limit of 0
# no longer means no age close, so every open bin is due at once
# run: +test=lane_disable +seed=12 +section=drain
# expect: bins of age limit 0 launched with DRAIN at 0
--- a/rtl/wgc_bank.sv
+++ b/rtl/wgc_bank.sv
@@ -194,7 +194,7 @@
   // age and order
   always_comb begin
     for (int i = 0; i < BINS; i++) begin
-      age_due[i] = bin_open[i] && (bin_age_limit[i] != 8'd0) && (bin_age[i] >= bin_age_limit[i]);
+      age_due[i] = bin_open[i] && (bin_age[i] >= bin_age_limit[i]);
       oldest[i] = bin_open[i];
       for (int j = 0; j < BINS; j++) begin
         if (j != i) begin
