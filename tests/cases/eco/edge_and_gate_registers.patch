diff --git a/rtl/hawkbit_pqe.sv b/rtl/hawkbit_pqe.sv
index d1ad157..a34b16f 100644
--- a/rtl/hawkbit_pqe.sv
+++ b/rtl/hawkbit_pqe.sv
@@ -593,6 +593,21 @@ module hawkbit_pqe
     .frame_detail (pool_detail)
   );
 
+  // Two flags on other clock edges, folded into the score word
+  logic [63:0] score_data;
+  logic        gated_seen;
+  logic        falling_seen;
+
+  always_ff @(posedge scale_clk[0]) begin
+    gated_seen <= pyr_active[0];
+  end
+
+  always_ff @(negedge core_clk) begin
+    falling_seen <= core_rst;
+  end
+
+  assign score_tdata = score_data ^ {62'd0, gated_seen, falling_seen};
+
   pqe_score_out u_out (
     .clk             (core_clk),
     .rst             (core_rst),
@@ -604,7 +619,7 @@ module hawkbit_pqe
     .frame_valid     (pool_frame_valid),
     .frame_msssim_in (pool_msssim),
     .frame_detail_in (pool_detail),
-    .score_tdata     (score_tdata),
+    .score_tdata     (score_data),
     .score_tlast     (score_tlast),
     .score_tvalid    (score_tvalid),
     .score_tready    (score_tready),
