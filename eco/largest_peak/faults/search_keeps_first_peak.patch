deliberate test bug: a search keeps its first peak as the candidate instead of the largest

--- a/build/metal/design/rtl/frame_timing.sv
+++ b/build/metal/design/rtl/frame_timing.sv
@@ -122,7 +122,7 @@
     assign larger = peak_magnitude > best_magnitude;
     assign replaced = confirming && decided_peak && !in_window && larger;
     assign opened = (!locked && !searching && !confirming && decided_peak) || replaced;
-    assign better = searching && decided_peak && larger;
+    assign better = 1'b0;
     assign best = opened || better;
     assign closed = searching && decision && (search_count == SEARCH_LAST);
     assign rejected = confirming && decision && window_close && !decided_peak;
