diff --git a/doc/interface.rst b/doc/interface.rst
index c57406a..7a08b30 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -91,7 +91,7 @@ Offset   Name         Type  Reset         Fields
 0x020    STEP_V       RW    0x0000_AAAB   [17:0] Q16 step
 0x024    C1           RW    26634         [23:0]
 0x028    C2           RW    239708        [23:0]
-0x02C    FLOOR        RW    256           [16:0] Q16
+0x02C    FLOOR        RW    384           [16:0] Q16
 0x030    WEIGHT0      RW    2936          [16:0] Q16 exponent of scale 0
 0x034    WEIGHT1      RW    18717         scale 1
 0x038    WEIGHT2      RW    19667         scale 2
diff --git a/model/pqe_model.py b/model/pqe_model.py
index 3e934d0..fcb17e3 100644
--- a/model/pqe_model.py
+++ b/model/pqe_model.py
@@ -67,7 +67,7 @@ class Settings:
     STEP_V: int = 0xAAAB
     C1: int = 26634
     C2: int = 239708
-    FLOOR: int = 256
+    FLOOR: int = 384
     WEIGHT: tuple = (2936, 18717, 19667, 15486, 8736)
     NORM: tuple = (1462864, 198354, 103944, 75608, 65530)
     COEF: tuple = DEFAULT_COEF
diff --git a/rtl/pqe_regs.sv b/rtl/pqe_regs.sv
index 9089f95..71fb924 100644
--- a/rtl/pqe_regs.sv
+++ b/rtl/pqe_regs.sv
@@ -285,7 +285,7 @@ module pqe_regs
       bypass     <= 1'b0;
       c1         <= 24'd26634;
       c2         <= 24'd239708;
-      floor_q16  <= 17'd256;
+      floor_q16  <= 17'd384;
       weight[0]  <= 17'd2936;
       weight[1]  <= 17'd18717;
       weight[2]  <= 17'd19667;
diff --git a/tb/pqe_tb_pkg.sv b/tb/pqe_tb_pkg.sv
index 965e745..208c5c4 100644
--- a/tb/pqe_tb_pkg.sv
+++ b/tb/pqe_tb_pkg.sv
@@ -66,7 +66,7 @@ package pqe_tb_pkg;
       2, 3:    return 32'h0000_AAAB;
       4:       return 32'd26634;
       5:       return 32'd239708;
-      6:       return 32'd256;
+      6:       return 32'd384;
       7:       return 32'd2936;
       8:       return 32'd18717;
       9:       return 32'd19667;
