--- a/model/upmixer_model.py
+++ b/model/upmixer_model.py
@@ -32,7 +32,8 @@
 RESET_BIN_SHIFT = 2
 RESET_SEEDS = 0xA75B1135
 REVISION_A = 0xA
-VERSION = 1
+VERSION = 3
+STAMP_UNIT = 256
 
 
 # Integer helpers
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,7 +33,8 @@
 ``Block`` takes the messages and job commands in the order the testbench sends
 them. A command takes effect after every earlier message, and a job's report
 follows its result, so the model gives the order of every output but no
-timing. The completion stamp is not modelled. Every 32-bit transform word and
+timing. Its reports carry no stamp, and ``completion_stamp`` gives the stamp
+for a hop count and the cycles since the tick. Every 32-bit transform word and
 64-bit statistic is range-checked as it is formed, and an overflow raises
 ``OverflowError``.
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -149,8 +149,8 @@
 
 def test_registers_and_errors():
     block = model.Block(lanes=2)
-    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x12A
-    assert model.Block(lanes=1).read_register(model.ADDRESS_CAPABILITY) == 0x11A
+    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x32A
+    assert model.Block(lanes=1).read_register(model.ADDRESS_CAPABILITY) == 0x31A
     assert block.read_register(model.ADDRESS_SEEDS) == 0xA75B1135
     assert block.read_register(model.ADDRESS_PAN + 16) == 1023 | (1023 << 10) | (960 << 20)
     assert block.read_register(model.ADDRESS_COHERENCE + 15) == 303 | (720 << 10)
