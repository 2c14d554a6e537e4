--- a/model/hsd_model.py
+++ b/model/hsd_model.py
@@ -20,9 +20,9 @@
 WEIGHT_MAX  = (1 << (OMEGA + 2)) - 1
 ESCAPE      = 16
 
-# Value of the read-only ID register at 0x00 in release 2.0. Releases 1.0
-# and 1.1 read 0x4853_4401.
-BLOCK_ID    = 0x4853_4402
+# Value of the read-only ID register at 0x00 in release 2.1. Release 2.0
+# reads 0x4853_4402, and releases 1.0 and 1.1 read 0x4853_4401.
+BLOCK_ID    = 0x4853_4403
 
 LENGTH      = 0
 UNDERRUN    = 1
