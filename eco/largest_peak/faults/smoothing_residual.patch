deliberate test bug: the block phases are smoothed on the residual phase alone, without the NCO phase at the node, so a frequency update between blocks bends them

diff -ru a/build/metal/design/rtl/pilot_estimator.sv b/build/metal/design/rtl/pilot_estimator.sv
--- a/build/metal/design/rtl/pilot_estimator.sv
+++ b/build/metal/design/rtl/pilot_estimator.sv
@@ -442,7 +442,7 @@
     always_ff @(posedge gated_clk) begin
         if (phase_sequence[6]) begin
             arrived_theta <= angle;
-            arrived_psi <= angle + node_phase;
+            arrived_psi <= angle;
             arrived_node <= node_position;
             arrived_spaced <= node_distance(node_position, newer_node) == 14'(PILOT_PERIOD);
         end
