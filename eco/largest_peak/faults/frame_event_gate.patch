deliberate test bug: the read side's clock enable leaves out the frame event strobe, so a frame event pushed while the input is idle is lost

diff -ru a/build/metal/design/rtl/output_derotator.sv b/build/metal/design/rtl/output_derotator.sv
--- a/build/metal/design/rtl/output_derotator.sv
+++ b/build/metal/design/rtl/output_derotator.sv
@@ -86,7 +86,7 @@
 
     // The enable is an OR of registered flags, because read_valid and the event
     // strobes arrive on the edge just before the first gated edge that they need.
-    assign clock_enable = read_valid || (stage_valid != 4'd0) || frame_event_valid || phase_event_valid;
+    assign clock_enable = read_valid || (stage_valid != 4'd0) || phase_event_valid;
 
     // frame tracker
     localparam logic [1:0] OUTSIDE = 2'd0;
