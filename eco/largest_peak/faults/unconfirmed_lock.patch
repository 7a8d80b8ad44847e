deliberate test bug: the first peak after the candidate's search locks, inside the candidate's window or not

--- a/build/metal/design/rtl/frame_timing.sv
+++ b/build/metal/design/rtl/frame_timing.sv
@@ -126,7 +126,7 @@
     assign best = opened || better;
     assign closed = searching && decision && (search_count == SEARCH_LAST);
     assign rejected = confirming && decision && window_close && !decided_peak;
-    assign acquired = confirming && decided_peak && in_window;
+    assign acquired = confirming && decided_peak;
     assign retimed = locked && decided_peak && in_window;
     assign missed = locked && decision && window_close && !decided_peak;
     assign lost = missed && (misses >= miss_limit);
