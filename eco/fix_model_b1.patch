--- a/model/upmixer_model.py
+++ b/model/upmixer_model.py
@@ -36,7 +36,8 @@
 RESET_SEEDS = 0xA75B1135
 REVISION_A = 0xA
 REVISION_B = 0xB
-VERSION = 1
+VERSION = 3
+STAMP_UNIT = 256
 
 
 # Integer helpers
--- a/model/README.rst
+++ b/model/README.rst
@@ -34,9 +34,10 @@
 them. It models revision B unless built with ``revision=REVISION_A``, which
 drops writes to the three transient registers. A command takes effect after
 every earlier message, and a job's report follows its result, so the model
-gives the order of every output but no timing. The completion stamp is not
-modelled. Every 32-bit transform word and 64-bit statistic is range-checked as
-it is formed, and an overflow raises ``OverflowError``.
+gives the order of every output but no timing. Its reports carry no stamp, and
+``completion_stamp`` gives the stamp for a hop count and the cycles since the
+tick. Every 32-bit transform word and 64-bit statistic is range-checked as it
+is formed, and an overflow raises ``OverflowError``.
 
 Running
 =======
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -149,8 +149,8 @@
 
 def test_registers_and_errors():
     block = model.Block(lanes=2)
-    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x12B
-    assert model.Block(lanes=1, revision=model.REVISION_A).read_register(model.ADDRESS_CAPABILITY) == 0x11A
+    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x32B
+    assert model.Block(lanes=1, revision=model.REVISION_A).read_register(model.ADDRESS_CAPABILITY) == 0x31A
     assert block.read_register(model.ADDRESS_SEEDS) == 0xA75B1135
     assert block.read_register(model.ADDRESS_PAN + 16) == 1023 | (1023 << 10) | (960 << 20)
     assert block.read_register(model.ADDRESS_COHERENCE + 15) == 303 | (720 << 10)
