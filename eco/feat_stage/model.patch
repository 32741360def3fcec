diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 03:39:54.964972609 +0000
+++ b/model/test_model.py	2026-12-26 03:39:57.191680621 +0000
@@ -246,7 +246,7 @@
 
 def test_mask_registers():
     tse = model.Model(kernels=8)
-    assert tse.ring_read(5, 0x05) == 0x0002 and tse.ring_read(5, 0x06) == 0
+    assert tse.ring_read(5, 0x05) == 0x0003 and tse.ring_read(5, 0x06) == 0
     assert [tse.ring_read(5, address) for address in range(0x08, 0x0C)] == [0, 0, 0, 0]
     tse.ring_write(5, 0x05, 0xFFFF)
     tse.ring_write(5, 0x08, 0xFFFF)
@@ -254,7 +254,7 @@
     tse.ring_write(5, 0x0C, 0xFFFF)
     tse.ring_write(5, 0x06, 0xFFFF)
     tse.ring_write(4, 0x09, 0x1234)
-    assert tse.ring_read(5, 0x05) == 0x0002 and tse.ring_read(5, 0x06) == 0
+    assert tse.ring_read(5, 0x05) == 0x0003 and tse.ring_read(5, 0x06) == 0
     assert tse.ring_read(5, 0x08) == 0xBFFF and tse.ring_read(5, 0x0B) == 0x1555
     assert tse.ring_read(5, 0x09) == 0 and tse.ring_read(5, 0x0C) == 0
     assert tse.ring_read(2, 0x09) == 0x1234 and tse.ring_read(2, 0x08) == 0
diff -ruN a/model/tse_model.py b/model/tse_model.py
--- a/model/tse_model.py	2026-12-26 03:39:54.965029806 +0000
+++ b/model/tse_model.py	2026-12-26 03:39:57.187894361 +0000
@@ -34,7 +34,7 @@
 WORDS = 256
 
 ID_CODE = 0x7E5
-REVISION = 0x0002
+REVISION = 0x0003
 
 # the testbench checks INPUT_STALL against its own monitor of the event pins, since the flag
 # depends on cycle timing that the model does not keep, so the model reads it as 0
