--- a/tb/glu_tb.sv
+++ b/tb/glu_tb.sv
@@ -2352,12 +2352,21 @@
       "latency":      test_latency();
       "formats":      test_formats();
       "fills":        test_fills();
-      "core_reset":   test_core_reset();
-      "fabric_reset": test_fabric_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_ctrl_in_core_reset();
+      end
+      "fabric_reset": begin
+        test_fabric_reset();
+        test_status_after_fabric_reset();
+      end
       "ctrl_in_core_reset":        test_ctrl_in_core_reset();
       "status_after_fabric_reset": test_status_after_fabric_reset();
       "synced_in_flight":          test_synced_in_flight();
-      "enable":       test_enable();
+      "enable": begin
+        test_enable();
+        test_synced_in_flight();
+      end
       "csr":          test_csr();
       "order":        test_order();
       "random_mix":   test_random_mix();
