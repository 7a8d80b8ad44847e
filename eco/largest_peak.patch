diff -ruN a/rtl/carrier_recovery.sv b/rtl/carrier_recovery.sv
--- a/rtl/carrier_recovery.sv	2026-12-21 04:10:11.472329726 +0000
+++ b/rtl/carrier_recovery.sv	2026-12-21 04:14:17.986540995 +0000
@@ -136,6 +136,7 @@
     logic              seed_valid;
     logic [31:0]       seed_frequency;
     logic              acquiring;
+    logic              seed_drop;
     logic              locked;
     logic              frame_event_valid;
     logic [13:0]       frame_event_position;
@@ -195,6 +196,7 @@
         .reference      (reference),
         .threshold      (peak_threshold),
         .acquiring      (acquiring),
+        .seed_drop      (seed_drop),
         .cancel         (freq_write),
         .peak_valid     (peak_valid),
         .peak_position  (peak_position),
@@ -218,6 +220,7 @@
         .miss_limit           (miss_limit),
         .acquire              (freq_write),
         .acquiring            (acquiring),
+        .seed_drop            (seed_drop),
         .locked               (locked),
         .frame_event_valid    (frame_event_valid),
         .frame_event_position (frame_event_position),
diff -ruN a/rtl/frame_timing.sv b/rtl/frame_timing.sv
--- a/rtl/frame_timing.sv	2026-12-21 04:10:11.472603636 +0000
+++ b/rtl/frame_timing.sv	2026-12-21 04:14:10.520492190 +0000
@@ -11,9 +11,15 @@
 // equals) is the candidate header. The candidate is counted like a frame start,
 // without one: the decision index restarts at each new best peak, and the
 // closing decision captures the slot count, so the locked state's window finds
-// the candidate's next header. The first peak in that window starts the first
-// frame and locks. A window without a peak returns to idle, and a peak before
-// the window that is larger than the candidate's opens a new search at once.
+// the candidate's next header. A window without a peak returns to idle, and a
+// peak before the window that is larger than the candidate's opens a new search
+// at once.
+//
+// In a header window, in confirmation and while locked, the largest peak wins
+// (the first of equals). The search's best-peak register holds the window's best,
+// and the window's closing decision acts as that peak's decision would have: it
+// locks or retimes there, or flywheels without one. The derotated counters and
+// the frame position restart on each new best, which lies inside the header.
 
 module frame_timing #(
     parameter int CORRELATOR_TERMS = 40
@@ -29,6 +35,7 @@
     input        [3:0]  miss_limit,
     input               acquire,
     output              acquiring,
+    output              seed_drop,
     output logic        locked,
     output logic        frame_event_valid,
     output logic [13:0] frame_event_position,
@@ -96,6 +103,7 @@
     logic [9 + $clog2(CORRELATOR_TERMS):0] best_magnitude;
 
     // outcome of this cycle's decision
+    logic decided_peak;
     logic larger;
     logic replaced;
     logic opened;
@@ -112,25 +120,45 @@
     logic [16:0] start_index;
 
     assign larger = peak_magnitude > best_magnitude;
-    assign replaced = confirming && peak_valid && !in_window && larger;
-    assign opened = (!locked && !searching && !confirming && peak_valid) || replaced;
-    assign better = searching && peak_valid && larger;
+    assign replaced = confirming && decided_peak && !in_window && larger;
+    assign opened = (!locked && !searching && !confirming && decided_peak) || replaced;
+    assign better = searching && decided_peak && larger;
     assign best = opened || better;
     assign closed = searching && decision && (search_count == SEARCH_LAST);
-    assign rejected = confirming && decision && window_close && !peak_valid;
-    assign acquired = confirming && peak_valid && in_window;
-    assign retimed = locked && peak_valid && in_window;
-    assign missed = locked && decision && window_close && !peak_valid;
+    assign rejected = confirming && decision && window_close && !decided_peak;
+    assign acquired = confirming && decided_peak && in_window;
+    assign retimed = locked && decided_peak && in_window;
+    assign missed = locked && decision && window_close && !decided_peak;
     assign lost = missed && (misses >= miss_limit);
     assign flywheel = missed && !lost;
     assign frame_start = acquired || retimed || flywheel;
     assign start_index = flywheel ? TERMS + 17'd2 : TERMS;
 
+    // largest peak of a window
+    // A peak in a window is only noted when it is decided. The window's closing
+    // decision counts as a peak when one was noted, and since_best, the decisions
+    // from the best peak on plus one, then gives the decision index.
+    logic       holding;
+    logic       window_peak;
+    logic       weaker;
+    logic       take;
+    logic       restart;
+    logic       from_best;
+    logic [2:0] since_best;
+
+    assign holding = in_window && (confirming || locked);
+    assign weaker = window_peak && !larger;
+    assign take = holding && peak_valid && !weaker;
+    assign seed_drop = holding && peak_valid && weaker;
+    assign decided_peak = holding ? decision && window_close && (peak_valid || window_peak) : peak_valid;
+    assign restart = take || flywheel;
+    assign from_best = frame_start && window_peak && !take;
+
     // The correlator decides its next seed in this cycle, after this decision.
-    // Only a confirming peak locks, and while any peak is held here the symbol
-    // the correlator decides is its neighbour, never a peak, so the level with
-    // a peak held matters to no seed.
-    assign acquiring = acquire || (locked ? lost : !peak_valid);
+    // A window's closing decision can lock while the symbol after it is a peak,
+    // so that symbol must already see the lock. While a peak is held here the
+    // symbol the correlator decides is its neighbour, never a peak.
+    assign acquiring = acquire || (locked ? lost : !decided_peak);
 
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
@@ -144,6 +172,8 @@
             in_window <= 1'b0;
             window_close <= 1'b0;
             frame_event_valid <= 1'b0;
+            window_peak <= 1'b0;
+            since_best <= '0;
         end else begin
             if (acquire || lost) begin
                 locked <= 1'b0;
@@ -182,7 +212,7 @@
 
             // A best peak of the search counts as a header at h = n - N.
             if (frame_start || best) begin
-                decision_index <= start_index + 17'd1;
+                decision_index <= from_best ? TERMS + 17'(since_best) : start_index + 17'd1;
                 in_window <= 1'b0;
                 window_close <= 1'b0;
             end else if (decision) begin
@@ -192,6 +222,18 @@
             end
 
             frame_event_valid <= frame_start;
+
+            if (acquire || frame_start || best) begin
+                window_peak <= 1'b0;
+            end else if (take) begin
+                window_peak <= 1'b1;
+            end
+
+            if (take) begin
+                since_best <= 3'd2;
+            end else if (decision) begin
+                since_best <= since_best + 3'd1;
+            end
         end
     end
 
@@ -225,8 +267,10 @@
             frame_event_slots <= 10'd1;
             frame_count <= '0;
         end else begin
-            if (frame_start) begin
+            if (restart) begin
                 frame_event_position <= start_position[14] ? 14'(start_position + 15'(POSITIONS)) : start_position[13:0];
+            end
+            if (frame_start) begin
                 frame_count <= frame_count + 16'd1;
             end
             if (frame_start || closed) begin
@@ -235,11 +279,11 @@
         end
     end
 
-    // best peak of the search
+    // best peak of the search or the window
     always_ff @(posedge gated_clk or negedge reset_n) begin
         if (!reset_n) begin
             best_magnitude <= '0;
-        end else if (best) begin
+        end else if (best || take) begin
             best_magnitude <= peak_magnitude;
         end
     end
@@ -281,7 +325,7 @@
             data_start <= 1'b0;
             if (lost) begin
                 active <= 1'b0;
-            end else if (frame_start) begin
+            end else if (restart) begin
                 active <= 1'b1;
                 in_header <= 1'b1;
                 header_index <= 7'(start_index) + 7'd2 + 7'(derotated_delay1) + 7'(derotated_valid);
diff -ruN a/rtl/header_correlator.sv b/rtl/header_correlator.sv
--- a/rtl/header_correlator.sv	2026-12-21 04:10:11.472658305 +0000
+++ b/rtl/header_correlator.sv	2026-12-21 04:14:15.433386882 +0000
@@ -17,6 +17,7 @@
   input  logic        [79:0] reference,
   input  logic        [17:0] threshold,
   input  logic               acquiring,
+  input  logic               seed_drop,
   input  logic               cancel,
   output logic               peak_valid,
   output logic        [13:0] peak_position,
@@ -354,7 +355,9 @@
       seed_stage <= '0;
       seed_valid <= 1'b0;
     end else begin
-      seed_stage <= {seed_stage[5:0], seed_start} & ~{7{cancel}};
+      // Frame timing drops the seed of a window peak that is not the window's
+      // best on the edge after its decision.
+      seed_stage <= {seed_stage[5:1], seed_stage[0] & ~seed_drop, seed_start} & ~{7{cancel}};
       seed_valid <= seed_stage[6] & ~cancel;
     end
   end
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv	2026-12-21 04:10:11.472900045 +0000
+++ b/rtl/register_port.sv	2026-12-21 04:14:15.433599666 +0000
@@ -49,7 +49,7 @@
     localparam logic [7:0] ADDRESS_HEADER_REF1 = 8'h11;
     localparam logic [7:0] ADDRESS_HEADER_REF2 = 8'h12;
 
-    localparam logic [31:0] BLOCK_ID = 32'h4352_0002;
+    localparam logic [31:0] BLOCK_ID = 32'h4352_0003;
     localparam logic [79:0] REFERENCE_RESET = 80'h1324_15C2_2F3F_8F2D_910F;
 
     // Front end pin registers
--- a/design.json	2026-12-21 04:10:11.473196123 +0000
+++ b/design.json	2026-12-21 04:20:33.725541349 +0000
@@ -1,21 +1,21 @@
 {
   "top": "carrier_recovery",
   "files": [
-    "build/grade/design/rtl/synchronizer.sv",
-    "build/grade/design/rtl/reset_synchronizer.sv",
-    "build/grade/design/rtl/clock_gate.sv",
-    "build/grade/design/rtl/sincos_table.sv",
-    "build/grade/design/rtl/cordic_vectoring.sv",
-    "build/grade/design/rtl/event_queue.sv",
-    "build/grade/design/rtl/sram_bank.sv",
-    "build/grade/design/rtl/input_derotator.sv",
-    "build/grade/design/rtl/header_correlator.sv",
-    "build/grade/design/rtl/frame_timing.sv",
-    "build/grade/design/rtl/pilot_estimator.sv",
-    "build/grade/design/rtl/slot_buffer.sv",
-    "build/grade/design/rtl/output_derotator.sv",
-    "build/grade/design/rtl/register_port.sv",
-    "build/grade/design/rtl/carrier_recovery.sv"
+    "build/metal/design/rtl/synchronizer.sv",
+    "build/metal/design/rtl/reset_synchronizer.sv",
+    "build/metal/design/rtl/clock_gate.sv",
+    "build/metal/design/rtl/sincos_table.sv",
+    "build/metal/design/rtl/cordic_vectoring.sv",
+    "build/metal/design/rtl/event_queue.sv",
+    "build/metal/design/rtl/sram_bank.sv",
+    "build/metal/design/rtl/input_derotator.sv",
+    "build/metal/design/rtl/header_correlator.sv",
+    "build/metal/design/rtl/frame_timing.sv",
+    "build/metal/design/rtl/pilot_estimator.sv",
+    "build/metal/design/rtl/slot_buffer.sv",
+    "build/metal/design/rtl/output_derotator.sv",
+    "build/metal/design/rtl/register_port.sv",
+    "build/metal/design/rtl/carrier_recovery.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,11 +45,11 @@
   "bench": {
     "top": "carrier_recovery_tb",
     "files": [
-      "build/eco/design/tb/carrier_recovery_tb.sv"
+      "build/metal/design/tb/carrier_recovery_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/design/tests/cases"
+      "build/metal/design/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -68,15 +68,15 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/eco/design/model/carrier_recovery_model.py",
+  "model": "build/metal/design/model/carrier_recovery_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "build/grade/design/flow/layout.mk",
+    "config": "build/metal/design/flow/layout.mk",
     "sdc": [
-      "build/grade/design/constraints/func.sdc"
+      "build/metal/design/constraints/func.sdc"
     ]
   },
   "goal": {
