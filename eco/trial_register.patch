diff --git a/doc/interface.rst b/doc/interface.rst
index c57406a..d3bd63d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -136,6 +136,7 @@ Bit  Name             Kind    Set when
 4    REC_FRAMING_ERR  sticky  the reconstructed stream broke the frame format
 5    ABORTED          sticky  a frame was aborted
 6    SYNC_DISCARD     sticky  a beat without TUSER was discarded while idle
+7    ARM_BUSY         sticky  an ARM was written while a frame was busy, and refused
 ===  ===============  ======  ====================================================
 
 An ARM is checked against the rules of specification 9.2 in core_clk. The
diff --git a/rtl/pqe_regs.sv b/rtl/pqe_regs.sv
index 9089f95..0243817 100644
--- a/rtl/pqe_regs.sv
+++ b/rtl/pqe_regs.sv
@@ -159,7 +159,7 @@ module pqe_regs
   logic [4:0][20:0]  norm;
   logic [15:0][31:0] coef;
 
-  logic [4:0]  status_sticky;
+  logic [5:0]  status_sticky;
   logic [31:0] frame_count;
   logic [23:0] last_msssim;
   logic [23:0] last_detail;
@@ -189,7 +189,7 @@ module pqe_regs
         setting     = 1'b0;
       end
       ADDR_STATUS: begin
-        read_data = {25'd0, status_sticky, frame_busy, frame_armed};
+        read_data = {24'd0, status_sticky, frame_busy, frame_armed};
         read_only = 1'b1;
         setting   = 1'b0;
       end
@@ -441,12 +441,13 @@ module pqe_regs
   // --------------------------------------------------------------------------
   // Status and frame results
   // --------------------------------------------------------------------------
-  logic [4:0] status_set;
-  logic [4:0] status_clear;
+  logic [5:0] status_set;
+  logic [5:0] status_clear;
 
-  // STATUS bits 6 to 2. An event in the cycle of a clear leaves its bit set.
-  assign status_set   = {evt_discard, evt_abort, evt_rec_err, evt_src_err, arm_request & ~config_ok};
-  assign status_clear = (write_done & select_status_clr) ? access_wdata[6:2] : 5'd0;
+  // STATUS bits 7 to 2. An event in the cycle of a clear leaves its bit set.
+  assign status_set   = {perform & arm_refused, evt_discard, evt_abort, evt_rec_err, evt_src_err,
+                         arm_request & ~config_ok};
+  assign status_clear = (write_done & select_status_clr) ? access_wdata[7:2] : 6'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/tb/pqe_tb_pkg.sv b/tb/pqe_tb_pkg.sv
index 965e745..c0b4e47 100644
--- a/tb/pqe_tb_pkg.sv
+++ b/tb/pqe_tb_pkg.sv
@@ -39,7 +39,8 @@ package pqe_tb_pkg;
   localparam int STATUS_REC_FRAMING_ERR = 4;
   localparam int STATUS_ABORTED         = 5;
   localparam int STATUS_SYNC_DISCARD    = 6;
-  localparam logic [31:0] STATUS_STICKY = 32'h0000_007C;
+  localparam int STATUS_ARM_BUSY        = 7;
+  localparam logic [31:0] STATUS_STICKY = 32'h0000_00FC;
 
   // --------------------------------------------------------------------------
   // Settings: SRC_SIZE to NORM4, then COEF0 to COEF15
diff --git a/tb/pqe_tb_tests.svh b/tb/pqe_tb_tests.svh
index dffa2a4..dd8f212 100644
--- a/tb/pqe_tb_tests.svh
+++ b/tb/pqe_tb_tests.svh
@@ -80,6 +80,15 @@
       fail($sformatf("%s: STATUS 0x%08h after STATUS_CLR of 0x%08h", what, status, bits));
   endtask
 
+  // ARM_BUSY after an ARM refused mid-frame, cleared before the frame's end
+  task automatic expect_arm_busy(string what);
+    logic [31:0] status;
+    read_status(status);
+    if (!status[STATUS_ARM_BUSY])
+      fail($sformatf("%s: STATUS 0x%08h, expected ARM_BUSY", what, status));
+    clear_status(32'h1 << STATUS_ARM_BUSY, what);
+  endtask
+
   // Non-TUSER beats, which the idle block takes and discards
   task automatic load_discard_beats(int beats);
     @(negedge core_clk);
@@ -623,6 +632,7 @@
     apb_write(ADDR_C1, shadow[4] ^ 32'h0000_1111, APB_ERROR);
     apb_write(ADDR_STEP_H, 32'd40000, APB_ERROR);
     apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR);
+    expect_arm_busy("ARM mid-frame");
     apb_read_check(ADDR_C1, shadow[4], "C1 after a refused mid-frame write");
     apb_read_check(ADDR_STEP_H, shadow[2], "STEP_H after a refused mid-frame write");
     u_src.limit = u_src.count;
@@ -1177,6 +1187,7 @@
     apb_write(ADDR_FLOOR, 32'd4096, APB_ERROR);
     apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR);
     apb_write(ADDR_CTRL, CTRL_ARM, APB_ERROR, 4'b1110);
+    expect_arm_busy("ARM while busy");
     apb_read_check(ADDR_FLOOR, shadow[6], "FLOOR after refused writes");
     apb_read_check(ADDR_COEF0 + 12'h3C, shadow[32], "COEF15 after a refused write");
     u_src.limit = u_src.count;
@@ -1243,6 +1254,7 @@
     arm();
     wait_busy("ARM and ABORT while busy");
     apb_write(ADDR_CTRL, CTRL_ARM | CTRL_ABORT, APB_ERROR);
+    expect_arm_busy("ARM and ABORT while busy");
     u_src.limit = u_src.count;
     wait_frames(frame_target, "frame after ARM and ABORT while busy");
     wait_streams_done("frame after ARM and ABORT while busy");
