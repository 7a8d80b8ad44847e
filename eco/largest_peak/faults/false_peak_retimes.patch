deliberate test bug: frame timing retimes a locked frame on any peak, inside the window of -2..2 symbols or not

--- a/build/metal/design/rtl/frame_timing.sv
+++ b/build/metal/design/rtl/frame_timing.sv
@@ -127,7 +127,7 @@
     assign closed = searching && decision && (search_count == SEARCH_LAST);
     assign rejected = confirming && decision && window_close && !decided_peak;
     assign acquired = confirming && decided_peak && in_window;
-    assign retimed = locked && decided_peak && in_window;
+    assign retimed = locked && decided_peak;
     assign missed = locked && decision && window_close && !decided_peak;
     assign lost = missed && (misses >= miss_limit);
     assign flywheel = missed && !lost;
