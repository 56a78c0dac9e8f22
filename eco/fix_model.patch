--- a/model/upmixer_model.py
+++ b/model/upmixer_model.py
@@ -657,6 +657,14 @@
     return [coefficients[2 * i] | (coefficients[2 * i + 1] << 16) for i in range(WORDS)]
 
 
+def completion_stamp(hop, cycles):
+    """Stamp of a report taken a number of cycles after the tick edge of a hop.
+
+    The cycle part counts whole stamp units and stays at 0xFFFF once it gets there.
+    """
+    return ((hop & 0xFFFF) << 16) | min(cycles // STAMP_UNIT, 0xFFFF)
+
+
 class UnwrittenMemory(Exception):
     """A job or read used a memory word with no defined contents."""
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -191,6 +191,20 @@
     assert [len(beats) for beats in block.outputs] == [641, 641]
 
 
+def test_completion_stamp():
+    assert model.completion_stamp(7, 255) == 7 << 16
+    assert model.completion_stamp(7, 256) == (7 << 16) | 1
+    # 1.78 ms after the tick, a job that reads 31,250 in 64-cycle units
+    assert model.completion_stamp(0, 2_000_000) == 7812
+    # past the 64-cycle unit's saturation, and the end of a 32 kHz hop
+    assert model.completion_stamp(0, 4_194_304) == 16384
+    assert model.completion_stamp(0, 9_000_000) == 35156
+    assert model.completion_stamp(0, 16_776_959) == 0xFFFE
+    assert model.completion_stamp(0, 16_776_960) == 0xFFFF
+    assert model.completion_stamp(0xFFFF, 16_777_212) == 0xFFFFFFFF
+    assert model.completion_stamp(0x10001, 10**9) == 0x1FFFF
+
+
 # Generated cases
 
 def test_cases_are_up_to_date(tmp_path):
