diff --git a/doc/interface.rst b/doc/interface.rst
index c57406a..839157c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -101,7 +101,7 @@ Offset   Name         Type  Reset         Fields
 0x048    NORM1        RW    198354        scales 0..1
 0x04C    NORM2        RW    103944        scales 0..2
 0x050    NORM3        RW    75608         scales 0..3
-0x054    NORM4        RW    65530         scales 0..4
+0x054    NORM4        RW    65534         scales 0..4
 0x058    LAST_MSSSIM  RO    0             FRAME_MSSSIM of the last frame record, sign-extended
 0x05C    LAST_DETAIL  RO    0             FRAME_DETAIL of the last frame record, sign-extended
 0x080    COEF0        RW    see 2.4       [7:0] tap 0 ... [31:24] tap 3, phase 0
diff --git a/model/pqe_model.py b/model/pqe_model.py
index 3e934d0..45f7876 100644
--- a/model/pqe_model.py
+++ b/model/pqe_model.py
@@ -69,7 +69,7 @@ class Settings:
     C2: int = 239708
     FLOOR: int = 256
     WEIGHT: tuple = (2936, 18717, 19667, 15486, 8736)
-    NORM: tuple = (1462864, 198354, 103944, 75608, 65530)
+    NORM: tuple = (1462864, 198354, 103944, 75608, 65534)
     COEF: tuple = DEFAULT_COEF
 
     @property
diff --git a/rtl/pqe_regs.sv b/rtl/pqe_regs.sv
index 9089f95..538caaf 100644
--- a/rtl/pqe_regs.sv
+++ b/rtl/pqe_regs.sv
@@ -295,7 +295,7 @@ module pqe_regs
       norm[1]    <= 21'd198354;
       norm[2]    <= 21'd103944;
       norm[3]    <= 21'd75608;
-      norm[4]    <= 21'd65530;
+      norm[4]    <= 21'd65534;
       coef       <= COEF_RESET;
     end else begin
       bypass <= step_bypass;
diff --git a/tb/pqe_tb_pkg.sv b/tb/pqe_tb_pkg.sv
index 965e745..6eff335 100644
--- a/tb/pqe_tb_pkg.sv
+++ b/tb/pqe_tb_pkg.sv
@@ -76,7 +76,7 @@ package pqe_tb_pkg;
       13:      return 32'd198354;
       14:      return 32'd103944;
       15:      return 32'd75608;
-      16:      return 32'd65530;
+      16:      return 32'd65534;
       default: return COEF_DEFAULT[index - 17];
     endcase
   endfunction
