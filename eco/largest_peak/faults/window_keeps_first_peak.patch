deliberate test bug: a header window keeps its first peak instead of the largest, as releases 1.1 and 1.2 did

--- a/build/metal/design/rtl/frame_timing.sv
+++ b/build/metal/design/rtl/frame_timing.sv
@@ -147,7 +147,7 @@
     logic [2:0] since_best;
 
     assign holding = in_window && (confirming || locked);
-    assign weaker = window_peak && !larger;
+    assign weaker = window_peak;
     assign take = holding && peak_valid && !weaker;
     assign seed_drop = holding && peak_valid && weaker;
     assign decided_peak = holding ? decision && window_close && (peak_valid || window_peak) : peak_valid;
