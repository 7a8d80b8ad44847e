deliberate test bug: a search keeps its first peak as the candidate instead of the largest

--- a/build/eco/design/rtl/frame_timing.sv	2026-12-20 16:02:16.673107691 +0000
+++ b/build/eco/design/rtl/frame_timing.sv	2026-12-20 16:02:16.676801096 +0000
@@ -114,7 +114,7 @@
     assign larger = peak_magnitude > best_magnitude;
     assign replaced = confirming && peak_valid && !in_window && larger;
     assign opened = (!locked && !searching && !confirming && peak_valid) || replaced;
-    assign better = searching && peak_valid && larger;
+    assign better = 1'b0;
     assign best = opened || better;
     assign closed = searching && decision && (search_count == SEARCH_LAST);
     assign rejected = confirming && decision && window_close && !peak_valid;
