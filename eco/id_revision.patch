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
diff --git a/tb/pqe_tb_pkg.sv b/tb/pqe_tb_pkg.sv
index 965e745..0ba90a9 100644
--- a/tb/pqe_tb_pkg.sv
+++ b/tb/pqe_tb_pkg.sv
@@ -27,7 +27,7 @@ package pqe_tb_pkg;
   localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
   localparam logic [11:0] ADDR_COEF0       = 12'h080;
 
-  localparam logic [31:0] ID_VALUE = 32'h5051_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5051_4502;
 
   localparam logic [31:0] CTRL_ARM   = 32'h1;
   localparam logic [31:0] CTRL_ABORT = 32'h2;
