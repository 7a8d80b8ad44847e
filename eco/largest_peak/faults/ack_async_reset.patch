deliberate test bug: the core reset clears reg_ack, reg_rdata and the front end's request at once, asynchronously to reg_clk

diff -ru a/build/metal/design/rtl/register_port.sv b/build/metal/design/rtl/register_port.sv
--- a/build/metal/design/rtl/register_port.sv
+++ b/build/metal/design/rtl/register_port.sv
@@ -130,8 +130,8 @@
         end
     end
 
-    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
-        if (!reg_reset_n) begin
+    always_ff @(posedge reg_clk or negedge reg_reset_n or negedge reset_n) begin
+        if (!reg_reset_n || !reset_n) begin
             request <= 1'b0;
             reg_ack <= 1'b0;
             reg_rdata <= '0;
