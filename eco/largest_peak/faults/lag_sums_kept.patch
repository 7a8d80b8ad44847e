deliberate test bug: the lag sums are kept after a frequency update, so a residual is corrected again at the next update

diff -ru a/build/metal/design/rtl/pilot_estimator.sv b/build/metal/design/rtl/pilot_estimator.sv
--- a/build/metal/design/rtl/pilot_estimator.sv
+++ b/build/metal/design/rtl/pilot_estimator.sv
@@ -313,7 +313,7 @@
             total_live <= 1'b0;
             block_count <= '0;
         end else if (block_done) begin
-            total_live <= !update_due;
+            total_live <= 1'b1;
             block_count <= update_due ? 4'd0 : next_count;
         end
     end
