deliberate test bug: the front end starts an access again on a request level that it has already acknowledged, so a core reset that drops reg_ack while reg_req is held repeats the access

diff -ru a/build/metal/design/rtl/register_port.sv b/build/metal/design/rtl/register_port.sv
--- a/build/metal/design/rtl/register_port.sv
+++ b/build/metal/design/rtl/register_port.sv
@@ -117,7 +117,7 @@
     // master still holds reg_req, and that level must not start the access again.
     logic served;
 
-    assign start = request_pin & ~request & ~reg_ack & ~acknowledge_seen & ~served;
+    assign start = request_pin & ~request & ~reg_ack & ~acknowledge_seen;
     assign complete = request & acknowledge_seen & core_running;
 
     always_ff @(posedge reg_clk or negedge reg_reset_n) begin
