--- a/tdec_inner_siso.sv
+++ b/tdec_inner_siso.sv
@@ -395,14 +395,28 @@
   end
 
   // outputs of each step
+  logic [7:0] extrinsic2;
+  logic [7:0] extrinsic1;
+
   tdec_inner_llr u_llr (
     .clk        (step_clock),
     .alpha      (alpha_stored),
     .branch_sum (backward_sum),
     .prior2     (backward_prior[15:8]),
     .prior1     (backward_prior[7:0]),
-    .ext2       (wr_ext2),
-    .ext1       (wr_ext1)
+    .ext2       (extrinsic2),
+    .ext1       (extrinsic1)
+  );
+
+  // scaled by 3/4 ahead of the fork to the pages
+  tdec_extrinsic_scale u_scale2 (
+    .extrinsic (extrinsic2),
+    .scaled    (wr_ext2)
+  );
+
+  tdec_extrinsic_scale u_scale1 (
+    .extrinsic (extrinsic1),
+    .scaled    (wr_ext1)
   );
 
   // write-back follows the read order of the same window
--- a/tdec_extrinsic_scale.sv
+++ b/tdec_extrinsic_scale.sv
@@ -0,0 +1,25 @@
+module tdec_extrinsic_scale (
+  input  logic signed [7:0] extrinsic,
+  output logic signed [7:0] scaled
+);
+
+  // 3 e / 4, ties away from zero
+  logic signed [10:0] triple;
+  logic signed [10:0] rounded;
+  logic signed [8:0]  quarter;
+
+  assign triple = 11'(extrinsic) + (11'(extrinsic) <<< 1);
+  assign rounded = triple + 11'sd2 - 11'(extrinsic[7]);
+  assign quarter = 9'(rounded >>> 2);
+
+  always_comb begin
+    if (quarter > 127) begin
+      scaled = 8'sd127;
+    end else if (quarter < -127) begin
+      scaled = -8'sd127;
+    end else begin
+      scaled = 8'(quarter);
+    end
+  end
+
+endmodule
