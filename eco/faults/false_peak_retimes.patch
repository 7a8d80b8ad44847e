deliberate test bug: frame timing retimes a locked frame on any peak, inside the window of -2..2 symbols or not

diff -ru a/build/eco/design/rtl/frame_timing.sv b/build/eco/design/rtl/frame_timing.sv
--- a/build/eco/design/rtl/frame_timing.sv
+++ b/build/eco/design/rtl/frame_timing.sv
@@ -119,7 +119,7 @@
     assign closed = searching && decision && (search_count == SEARCH_LAST);
     assign rejected = confirming && decision && window_close && !peak_valid;
     assign acquired = confirming && peak_valid && in_window;
-    assign retimed = locked && peak_valid && in_window;
+    assign retimed = locked && peak_valid;
     assign missed = locked && decision && window_close && !peak_valid;
     assign lost = missed && (misses >= miss_limit);
     assign flywheel = missed && !lost;
