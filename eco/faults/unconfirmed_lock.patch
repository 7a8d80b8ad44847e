deliberate test bug: the first peak after the candidate's search locks, inside the candidate's window or not

--- a/build/eco/design/rtl/frame_timing.sv	2026-12-20 16:02:16.698107540 +0000
+++ b/build/eco/design/rtl/frame_timing.sv	2026-12-20 16:02:16.701454951 +0000
@@ -118,7 +118,7 @@
     assign best = opened || better;
     assign closed = searching && decision && (search_count == SEARCH_LAST);
     assign rejected = confirming && decision && window_close && !peak_valid;
-    assign acquired = confirming && peak_valid && in_window;
+    assign acquired = confirming && peak_valid;
     assign retimed = locked && peak_valid && in_window;
     assign missed = locked && decision && window_close && !peak_valid;
     assign lost = missed && (misses >= miss_limit);
