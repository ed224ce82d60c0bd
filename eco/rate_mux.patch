diff -ruN a/rtl/ssr_clock_nand.sv b/rtl/ssr_clock_nand.sv
--- a/rtl/ssr_clock_nand.sv
+++ b/rtl/ssr_clock_nand.sv
@@ -0,0 +1,15 @@
+// NAND clock cell wrapper. As a gate, clk on a and its enable on b, the enable must only change while clk
+// is low. As a combiner, a and b take two gated clocks, low when running, of which at most one runs.
+module ssr_clock_nand (
+  input  logic a,
+  input  logic b,
+  output logic y
+);
+
+  NAND2x1_ASAP7_75t_R u_cell (
+    .A (a),
+    .B (b),
+    .Y (y)
+  );
+
+endmodule
diff -ruN a/rtl/ssr_rate_mux.sv b/rtl/ssr_rate_mux.sv
--- a/rtl/ssr_rate_mux.sv
+++ b/rtl/ssr_rate_mux.sv
@@ -2,8 +2,10 @@
 // followed by the test mux to tclk. Each side synchronizes the rate select
 // into its own clock and enables itself only after it has seen the other
 // side's enable low. The enables change on the falling edge of their own
-// clock, while that clock is low at the AND cell, so the output never
-// carries a pulse shorter than a phase of either clock.
+// clock, while that clock is low at its gate, so the output never carries a
+// pulse shorter than a phase of either clock. The gates and the combiner are
+// NAND cells (an AND-OR in two inverting stages), and so is the test mux, so
+// that each stage's rise and fall delays are taken back by the next.
 module ssr_rate_mux (
   input  logic lclk_full,
   input  logic lclk_half,
@@ -65,29 +67,29 @@
   assign half_saw_full = full_on_seen;
 
   // Clock cells
-  logic gated_full;
-  logic gated_half;
+  logic gated_full_n;
+  logic gated_half_n;
   logic rate_clock;
 
-  ssr_clock_and u_and_full (
-    .clk    (lclk_full),
-    .enable (on_full),
-    .gclk   (gated_full)
+  ssr_clock_nand u_and_full (
+    .a (lclk_full),
+    .b (on_full),
+    .y (gated_full_n)
   );
 
-  ssr_clock_and u_and_half (
-    .clk    (lclk_half),
-    .enable (on_half),
-    .gclk   (gated_half)
+  ssr_clock_nand u_and_half (
+    .a (lclk_half),
+    .b (on_half),
+    .y (gated_half_n)
   );
 
-  ssr_clock_or u_or_rate (
-    .clk_a (gated_full),
-    .clk_b (gated_half),
-    .clk   (rate_clock)
+  ssr_clock_nand u_or_rate (
+    .a (gated_full_n),
+    .b (gated_half_n),
+    .y (rate_clock)
   );
 
-  ssr_test_clock_mux u_test_mux (
+  ssr_rate_test_mux u_test_mux (
     .clk       (rate_clock),
     .tclk      (tclk),
     .test_mode (test_mode),
diff -ruN a/rtl/ssr_rate_test_mux.sv b/rtl/ssr_rate_test_mux.sv
--- a/rtl/ssr_rate_test_mux.sv
+++ b/rtl/ssr_rate_test_mux.sv
@@ -0,0 +1,38 @@
+// Test clock mux of the rate mux, for a static select: test_mode picks tclk. Three NAND cells, so that
+// the clock passes two inverting stages whose rise and fall delays cancel, and tclk stops at its own
+// NAND while test_mode is low.
+module ssr_rate_test_mux (
+  input  logic clk,
+  input  logic tclk,
+  input  logic test_mode,
+  output logic clk_out
+);
+
+  logic functional_select;
+  logic clock_n;
+  logic test_clock_n;
+
+  INVx2_ASAP7_75t_R u_invert (
+    .A (test_mode),
+    .Y (functional_select)
+  );
+
+  NAND2x1_ASAP7_75t_R u_gate_clk (
+    .A (clk),
+    .B (functional_select),
+    .Y (clock_n)
+  );
+
+  NAND2x1_ASAP7_75t_R u_gate_tclk (
+    .A (tclk),
+    .B (test_mode),
+    .Y (test_clock_n)
+  );
+
+  NAND2x1_ASAP7_75t_R u_cell (
+    .A (clock_n),
+    .B (test_clock_n),
+    .Y (clk_out)
+  );
+
+endmodule
