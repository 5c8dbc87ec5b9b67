diff --git a/rtl/pqe_apb_bridge.sv b/rtl/pqe_apb_bridge.sv
index 5cbeaa6..6b4e652 100644
--- a/rtl/pqe_apb_bridge.sv
+++ b/rtl/pqe_apb_bridge.sv
@@ -71,6 +71,17 @@ module pqe_apb_bridge (
   // indication catch up so that a cleared toggle is never taken for an answer.
   assign answer = ack_arrived & ack_match;
 
+  // An error answer is repeated on the access after it
+  logic error_seen;
+
+  always_ff @(posedge apb_clk) begin
+    if (apb_rst) begin
+      error_seen <= 1'b0;
+    end else if (answer) begin
+      error_seen <= ack_err;
+    end
+  end
+
   // Refusal of every unanswered access during core reset
   assign refuse = psel & ~(penable & pready);
 
@@ -96,7 +107,7 @@ module pqe_apb_bridge (
       waiting     <= launch | (waiting & ~answer);
       ack_arrived <= ack_match & ~answer;
       pready      <= answer;
-      pslverr     <= answer & ack_err;
+      pslverr     <= answer & (ack_err | error_seen);
       if (answer) begin
         prdata <= ack_rdata;
       end
