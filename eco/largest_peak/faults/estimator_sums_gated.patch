deliberate test bug: the estimator's sum-live flag and block count are on the gated clock, so a clear while the estimator is idle is lost

diff -ru a/build/metal/design/rtl/pilot_estimator.sv b/build/metal/design/rtl/pilot_estimator.sv
--- a/build/metal/design/rtl/pilot_estimator.sv
+++ b/build/metal/design/rtl/pilot_estimator.sv
@@ -305,7 +305,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge reset_n) begin
+    always_ff @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
             total_live <= 1'b0;
             block_count <= '0;
