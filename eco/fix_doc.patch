--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -387,10 +387,8 @@
 =======================
 
 There is one clock, ``clk``. ``ref_tick`` passes a two-flop synchronizer and an
-edge detector, which advance a 16-bit hop counter and restart a cycle counter.
-The completion stamp is ``{hop[15:0], cycles >> 6}`` with the cycle part
-saturating at 16 bits. A report's stamp is the counter after the edge that
-accepts its result's last beat.
+edge detector, which advance a 16-bit hop counter and restart the cycle counter
+of the completion stamp.
 
 ``rst_n`` passes a two-flop synchronizer and a two-stage reset tree. The
 internal reset asserts four ``clk`` cycles after ``rst_n`` falls and releases
@@ -404,6 +402,56 @@
 stitched by location after global placement. ``scan_out`` is tied low in the
 RTL. In mode ``shift`` ``scan_en`` is 1 by case analysis and in ``func`` 0.
 
+Completion stamp
+----------------
+
+Every report carries a 32-bit stamp. Bits 31:16 hold the hop count, which
+counts tick edges from reset and wraps at 16 bits. Bits 15:0 hold the time
+since the last tick edge in units of 256 ``clk`` cycles, a resolution of
+228 ns. The tick edge clears a 2-bit prescaler and the 22-bit cycle counter.
+The prescaler then counts every cycle, and the counter advances in each cycle
+in which the prescaler holds 3, until it reaches all ones. Bits 15:0 are the
+counter's bits 21:6, so a stamp taken ``n`` cycles after the clock edge that
+cleared the counter reads exactly::
+
+    stamp[15:0] = min(floor(n / 256), 0xFFFF)
+
+A report's stamp is the counter after the edge that accepts its result's last
+beat.
+The field reaches 0xFFFF 16,776,960 cycles after the tick edge, and the
+counter stops 16,777,212 cycles (16.78 M cycles, 14.9 ms) after it. Reset
+clears the hop count, the prescaler and the counter.
+
+The block supports sample rates of 32, 44.1, 48, 88.2 and 96 kHz. A hop is
+256 samples, so the field covers a whole hop at every rate:
+
+=========  =======  ==========  ==========================
+Rate       Hop      Cycles      Stamp at the end of a hop
+=========  =======  ==========  ==========================
+32 kHz     8.00 ms  9,000,000   35,156
+44.1 kHz   5.80 ms  6,530,612   25,510
+48 kHz     5.33 ms  6,000,000   23,437
+88.2 kHz   2.90 ms  3,265,306   12,755
+96 kHz     2.67 ms  3,000,000   11,718
+=========  =======  ==========  ==========================
+
+At 32 kHz a tick can come 7,776,960 cycles (6.9 ms) late before the field
+saturates.
+
+The version field of the capability word gives the unit, so that software can
+tell the parts apart:
+
+=======  ====================  ==========  ==============================
+Version  Revisions             Unit        Field saturates after
+=======  ====================  ==========  ==============================
+1        A and B               64 cycles   4,194,240 cycles (3.73 ms)
+3        A1 and B1             256 cycles  16,776,960 cycles (14.9 ms)
+=======  ====================  ==========  ==============================
+
+Revisions A1 and B1 are metal-only changes of the routed layouts of A and B,
+and they read version 3. Version 2 is not used, because 3 needs only
+one more bit set in the routed read-back logic (bit 9).
+
 Unit interfaces
 ===============
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -30,7 +30,7 @@
 ``job_done_ready``                in    1      completion report accepted
 ``job_done_pair``                 out   8      pair number
 ``job_done_status``               out   2      bit 0 message error, bit 1 repeated command
-``job_done_stamp``                out   32     hop count 31:16, cycles since the last tick / 64 in 15:0
+``job_done_stamp``                out   32     hop count 31:16, cycles since the last tick / 256 in 15:0
 ``scan_en``                       in    1      scan shift enable
 ``scan_in``                       in    16     scan chain inputs
 ``scan_out``                      out   16     scan chain outputs
@@ -236,8 +236,8 @@
 Since ``ref_tick`` is asynchronous, a tick that rises close to edge P + 2 may
 fall on either side. Until the first counted tick a stamp reads hop count 0,
 and its cycle field gives the cycles since the internal reset released,
-divided by 64. For example, a job whose last result beat is accepted 6,430
-cycles after the reset, with no tick since, is stamped 0x00000064.
+divided by 256. For example, a job whose last result beat is accepted 6,430
+cycles after the reset, with no tick since, is stamped 0x00000019.
 
 Configuration registers
 =======================
@@ -249,7 +249,7 @@
 Address      Register                Reset         Bits
 ===========  ======================  ============  ===================================
 0x000-0x0FF  window                  (memory)      coefficient ``2i`` in 15:0, ``2i+1`` in 31:16
-0x100        capability (read only)  see bits      revision 3:0 (0xA or 0xB), lanes 7:4, version 15:8 = 1
+0x100        capability (read only)  see bits      revision 3:0 (0xA or 0xB), lanes 7:4, version 15:8 = 3
 0x101        error counter (RO)      0             15:0, saturating
 0x102        hop shift ``a``         2             3:0
 0x103        cross-bin shift ``b``   2             2:0
@@ -261,6 +261,10 @@
 0x140-0x14F  coherence curve 0-15    formula       ``cf`` 9:0, ``cs`` 19:10
 ===========  ======================  ============  ===================================
 
+The version field gives the unit of the stamp's cycle part
+(``job_done_stamp[15:0]``): 64 cycles in version 1 (revisions A and B) and
+256 cycles in version 3 (revisions A1 and B1). Version 2 is not used.
+
 Reset values of the curves: ``pl[i] = min(1023, 64 i)``,
 ``pr[i] = min(1023, 64 (31 - i))``, ``pc[i] = max(0, 1023 - 128 |i - 16|)``,
 ``cf[c] = 1023 - 48 c``, ``cs[c] = 48 c``.
