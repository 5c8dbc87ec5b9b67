diff --git a/model/pqe_model.py b/model/pqe_model.py
index 3e934d0..42036df 100644
--- a/model/pqe_model.py
+++ b/model/pqe_model.py
@@ -46,7 +46,7 @@ ADDR_LAST_MSSSIM = 0x058
 ADDR_LAST_DETAIL = 0x05C
 ADDR_COEF0       = 0x080
 
-ID_VALUE    = 0x50514501
+ID_VALUE    = 0x50514502
 BYPASS      = 65536
 STEP_MAX    = 57557
 STEP_MIN    = 16384
diff --git a/rtl/pqe_regs.sv b/rtl/pqe_regs.sv
index 9089f95..ab4ffaf 100644
--- a/rtl/pqe_regs.sv
+++ b/rtl/pqe_regs.sv
@@ -61,7 +61,7 @@ module pqe_regs
   localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
   localparam logic [5:0]  PAGE_COEF        = 6'h02;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5051_4501;
+  localparam logic [31:0] ID_VALUE         = 32'h5051_4502;
   localparam logic [17:0] STEP_UNITY       = 18'd65536;
   localparam logic [17:0] STEP_H_MAX       = 18'd57557;
   localparam logic [17:0] STEP_MIN         = 18'd16384;
diff --git a/tb/hawkbit_pqe_tb.sv b/tb/hawkbit_pqe_tb.sv
index 4ced863..39e903c 100644
--- a/tb/hawkbit_pqe_tb.sv
+++ b/tb/hawkbit_pqe_tb.sv
@@ -558,7 +558,7 @@ module hawkbit_pqe_tb;
 
   function automatic void load_case(string name);
     string folder;
-    folder    = {"tests/cases/", name, "/"};
+    folder    = {`PQE_CASE_ROOT, name, "/"};
     case_name = name;
 
     for (int index = 0; index < MAX_META; index++)
@@ -835,8 +835,8 @@ module hawkbit_pqe_tb;
   // Streams restart from the first beat of the case
   task automatic reload_streams();
     @(negedge core_clk);
-    u_src.load({"tests/cases/", case_name, "/src.hex"}, case_src_beats);
-    u_rec.load({"tests/cases/", case_name, "/rec.hex"}, case_rec_beats);
+    u_src.load({`PQE_CASE_ROOT, case_name, "/src.hex"}, case_src_beats);
+    u_rec.load({`PQE_CASE_ROOT, case_name, "/rec.hex"}, case_rec_beats);
     u_src.start_allowed = 1'b0;
     u_rec.start_allowed = 1'b0;
   endtask
diff --git a/tb/pqe_tb_pkg.sv b/tb/pqe_tb_pkg.sv
index 965e745..d708c43 100644
--- a/tb/pqe_tb_pkg.sv
+++ b/tb/pqe_tb_pkg.sv
@@ -4,6 +4,11 @@
 
 `timescale 1ns/1ps
 
+// Case folder, moved by a define where the bench runs on a patched copy
+`ifndef PQE_CASE_ROOT
+`define PQE_CASE_ROOT "tests/cases/"
+`endif
+
 package pqe_tb_pkg;
 
   // --------------------------------------------------------------------------
@@ -27,7 +32,7 @@ package pqe_tb_pkg;
   localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
   localparam logic [11:0] ADDR_COEF0       = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h5051_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5051_4502;
 
   localparam logic [31:0] CTRL_ARM   = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
diff --git a/tb/pqe_tb_tests.svh b/tb/pqe_tb_tests.svh
index dffa2a4..23c4f5b 100644
--- a/tb/pqe_tb_tests.svh
+++ b/tb/pqe_tb_tests.svh
@@ -708,8 +708,8 @@
 
     // Both ports are used in the first cycle after release
     @(negedge core_clk);
-    u_src.load({"tests/cases/", case_name, "/src.hex"}, case_src_beats);
-    u_rec.load({"tests/cases/", case_name, "/rec.hex"}, case_rec_beats);
+    u_src.load({`PQE_CASE_ROOT, case_name, "/src.hex"}, case_src_beats);
+    u_rec.load({`PQE_CASE_ROOT, case_name, "/rec.hex"}, case_rec_beats);
     u_src.start_allowed = 1'b0;
     u_rec.start_allowed = 1'b0;
     stream(1, 0, 0);
