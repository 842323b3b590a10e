--- a/model/tlde_model.py
+++ b/model/tlde_model.py
@@ -41,7 +41,7 @@
 import math
 
 PEAK_DEPTH = 8
-ID_VALUE = 0x544C_0100
+ID_VALUE = 0x544C_0200
 
 KMAX = {0: 1704, 1: 3408, 2: 6816}
 N_P2 = {0: 8, 1: 4, 2: 2}
