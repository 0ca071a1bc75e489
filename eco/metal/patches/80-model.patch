--- a/model/timewarp_model.py
+++ b/model/timewarp_model.py
@@ -26,7 +26,7 @@
 ADDR_TOLERANCE = 0x08
 ADDR_WEIGHT = 0x10
 # The low byte is the minor revision, which the layout sets on metal.
-ID_VALUE = 0x5457_0102
+ID_VALUE = 0x5457_0103
 CONTROL_RESTART = 1 << 0
 CONTROL_COMMIT = 1 << 1
 
--- a/model/test_update.py
+++ b/model/test_update.py
@@ -223,7 +223,7 @@
 
 def test_register_file():
     registers = RegisterFile()
-    assert registers.read(0x00) == 0x5457_0102
+    assert registers.read(0x00) == 0x5457_0103
     assert registers.read(0x03) == 0 and registers.read(0x01) == 0
     registers.write(0x08, 0xFFFF_FFFF)
     registers.write(0x1F, 0x1234)
@@ -242,4 +242,4 @@
     registers = RegisterFile()
     registers.write(0x00, 0xFFFF_FFFF)
     assert registers.read(0x00) >> 8 == 0x5457_01
-    assert registers.read(0x00) & 0xFF == 0x02
+    assert registers.read(0x00) & 0xFF == 0x03
