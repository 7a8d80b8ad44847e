deliberate test bug: the correlator decides its next seed on the raw peak level, so a peak on the symbol after a window's close seeds although the close locked

--- a/build/metal/design/rtl/frame_timing.sv
+++ b/build/metal/design/rtl/frame_timing.sv
@@ -158,7 +158,7 @@
     // A window's closing decision can lock while the symbol after it is a peak,
     // so that symbol must already see the lock. While a peak is held here the
     // symbol the correlator decides is its neighbour, never a peak.
-    assign acquiring = acquire || (locked ? lost : !decided_peak);
+    assign acquiring = acquire || (locked ? lost : !peak_valid);
 
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
