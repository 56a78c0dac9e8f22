--- a/model/upmixer_model.py
+++ b/model/upmixer_model.py
@@ -25,6 +25,9 @@
 ADDRESS_HOP_SHIFT = 0x102
 ADDRESS_BIN_SHIFT = 0x103
 ADDRESS_SEEDS = 0x104
+ADDRESS_RATIO = 0x105
+ADDRESS_ATTACK = 0x106
+ADDRESS_FLOOR = 0x107
 ADDRESS_PAN = 0x120
 ADDRESS_COHERENCE = 0x140
 
@@ -32,6 +35,7 @@
 RESET_BIN_SHIFT = 2
 RESET_SEEDS = 0xA75B1135
 REVISION_A = 0xA
+REVISION_B = 0xB
 VERSION = 1
 
 
@@ -188,6 +192,9 @@
     seeds: int = RESET_SEEDS
     pan_curve: list = field(default_factory=reset_pan_curve)
     coherence_curve: list = field(default_factory=reset_coherence_curve)
+    transient_ratio: int = 0
+    attack_shift: int = 0
+    surround_floor: int = 0
 
     def seed(self, channel):
         """Return (mul, add) of channel 0 (left surround) or 1 (right surround)."""
@@ -322,6 +329,16 @@
     return check_width(old + (difference >> shift), 64, "hop-smoothed statistic")
 
 
+def transient(instant, old, ratio):
+    """Transient flag of a bin from its instantaneous and decoded stored powers (left, right).
+
+    Python integers do not wrap, so the shifted threshold is compared at full width.
+    """
+    if ratio == 0:
+        return False
+    return instant[0] > (old[0] << ratio) or instant[1] > (old[1] << ratio)
+
+
 def cross_bin_smooth(previous, current, shift):
     value = previous - (previous >> shift) + (current >> shift)
     return check_width(value, 64, "cross-bin statistic")
@@ -432,6 +449,9 @@
 def steer(word, left, right, k, config):
     pan, coherence = steering_indices(word)
     gc, gl, gr, gs = gains(pan, coherence, config)
+    if word >> 63:
+        # a flagged bin's surround gain drops to the floor and is never raised by it
+        gs = min(gs, config.surround_floor)
     mid = ((left[0] + right[0]) >> 1, (left[1] + right[1]) >> 1)
     left_mul, left_add = config.seed(0)
     right_mul, right_add = config.seed(1)
@@ -461,6 +481,7 @@
     left: tuple
     right: tuple
     instant: tuple
+    transient: bool
     smoothed: tuple
     cross_smoothed: tuple
     context_out: int
@@ -494,6 +515,7 @@
     result = []
     smoothed = None
     cross_smoothed = None
+    flag = False
     for k in range(BINS):
         front, back = pass_points(X, k)
         left, right = separate(front, back)
@@ -501,13 +523,15 @@
         for value in instant:
             check_width(value, 64, f"instantaneous statistic of bin {k}")
 
-        # hop and cross-bin smoothing
+        # transient detection, hop and cross-bin smoothing
         if k < HALF:
             old = decode_context(context_words[k])
-            smoothed = tuple(hop_smooth(i, o, config.hop_shift) for i, o in zip(instant, old))
+            flag = transient(instant, old, config.transient_ratio)
+            shift = config.attack_shift if flag else config.hop_shift
+            smoothed = tuple(hop_smooth(i, o, shift) for i, o in zip(instant, old))
             context_out = encode_context(smoothed)
             context_in = context_words[k]
-            if k == 0:
+            if k == 0 or flag:
                 cross_smoothed = smoothed
             else:
                 cross_smoothed = tuple(cross_bin_smooth(q, s, config.bin_shift)
@@ -515,11 +539,11 @@
         else:
             context_in = None
             context_out = None
-        bin_word = encode_bin_word(cross_smoothed)
+        bin_word = encode_bin_word(cross_smoothed) | (int(flag) << 63)
 
         steering = steer(bin_word, left, right, k, config)
         spectrum_front, spectrum_back = pack_pair(steering.front_left, steering.front_right, k)
-        result.append(PassOneBin(k, front, back, context_in, left, right, instant, smoothed,
+        result.append(PassOneBin(k, front, back, context_in, left, right, instant, flag, smoothed,
                                  cross_smoothed, context_out, bin_word, steering,
                                  spectrum_front, spectrum_back))
     return result
@@ -670,8 +694,9 @@
     written raises UnwrittenMemory.
     """
 
-    def __init__(self, lanes=2):
+    def __init__(self, lanes=2, revision=REVISION_B):
         self.lanes = lanes
+        self.revision = revision
         self.window_memory = [None] * WORDS
         self.frame_memory = [None] * POINTS
         self.context_memory = [None] * HALF
@@ -698,7 +723,7 @@
                 raise UnwrittenMemory(f"window word {address}")
             return word
         if address == ADDRESS_CAPABILITY:
-            return (VERSION << 8) | (self.lanes << 4) | REVISION_A
+            return (VERSION << 8) | (self.lanes << 4) | self.revision
         if address == ADDRESS_ERRORS:
             return self.errors
         if address == ADDRESS_HOP_SHIFT:
@@ -707,6 +732,12 @@
             return self.config.bin_shift
         if address == ADDRESS_SEEDS:
             return self.config.seeds
+        if address == ADDRESS_RATIO:
+            return self.config.transient_ratio
+        if address == ADDRESS_ATTACK:
+            return self.config.attack_shift
+        if address == ADDRESS_FLOOR:
+            return self.config.surround_floor
         if ADDRESS_PAN <= address < ADDRESS_PAN + 32:
             return pan_word(self.config.pan_curve[address - ADDRESS_PAN])
         if ADDRESS_COHERENCE <= address < ADDRESS_COHERENCE + 16:
@@ -723,6 +754,12 @@
             self.config.bin_shift = word & 0x7
         elif address == ADDRESS_SEEDS:
             self.config.seeds = word
+        elif address == ADDRESS_RATIO and self.revision == REVISION_B:
+            self.config.transient_ratio = word & 0xF
+        elif address == ADDRESS_ATTACK and self.revision == REVISION_B:
+            self.config.attack_shift = word & 0xF
+        elif address == ADDRESS_FLOOR and self.revision == REVISION_B:
+            self.config.surround_floor = word & 0x3FF
         elif ADDRESS_PAN <= address < ADDRESS_PAN + 32:
             self.config.pan_curve[address - ADDRESS_PAN] = (
                 word & 1023, (word >> 10) & 1023, (word >> 20) & 1023)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,6 +7,8 @@
 import random
 import sys
 
+import numpy as np
+
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import upmixer_model as model  # noqa: E402
@@ -115,7 +117,7 @@
         self.block = block
         self.trace = trace
         self.beats = []
-        self.lines = []
+        self.lines = [f"revision {block.revision:X}"]
         self.jobs = []
         self.outputs_start = len(block.outputs)
         self.reports_start = len(block.reports)
@@ -169,7 +171,7 @@
     lines = []
     for line in case.lines:
         fields = line.split()
-        if fields[0] == "command":
+        if fields[0] in ("command", "revision"):
             continue
         first, count = int(fields[1]), int(fields[2])
         lines.append(beat_lines([case.beats[first:first + count]]))
@@ -351,6 +353,200 @@
     check_results_differ(case)
 
 
+def even_tones(rng, samples, level_db, tones, floor_db):
+    """Panned tones on even bins only, so every frame of a stream is the same.
+
+    A quiet comb on every even bin keeps each bin's power well above the
+    rounding of the transform, so no stored power rounds down to zero.
+    """
+    amplitude = FULL_SCALE * 10 ** (level_db / 20)
+    floor = FULL_SCALE * 10 ** (floor_db / 20)
+    parts = []
+    for _ in range(tones):
+        bin_index = 2 * rng.randrange(4, 120)
+        angle = rng.uniform(0, math.pi / 2)
+        weight = amplitude * rng.uniform(0.3, 1.0)
+        parts.append((bin_index, rng.uniform(0, 2 * math.pi), weight * math.cos(angle), weight * math.sin(angle)))
+    parts.append((0, 0.0, floor, floor))
+    for bin_index in range(2, model.HALF, 2):
+        parts.append((bin_index, rng.uniform(0, 2 * math.pi), floor, floor))
+    n = np.arange(samples)
+    left = np.zeros(samples)
+    right = np.zeros(samples)
+    for bin_index, offset, left_weight, right_weight in parts:
+        value = np.cos(2 * np.pi * bin_index * n / model.POINTS + offset)
+        left += left_weight * value
+        right += right_weight * value
+    return [(to_sample(a), to_sample(b)) for a, b in zip(left, right)]
+
+
+def burst(samples, start, bin_index, level_db, channel):
+    """Add a tone on channel 0 (left) or 1 (right) from sample start on."""
+    amplitude = FULL_SCALE * 10 ** (level_db / 20)
+    result = list(samples)
+    for n in range(start, len(samples)):
+        value = amplitude * math.sin(2 * math.pi * bin_index * n / model.POINTS)
+        left, right = result[n]
+        if channel == 0:
+            left = to_sample(left + value)
+        else:
+            right = to_sample(right + value)
+        result[n] = (left, right)
+    return result
+
+
+# A bin is too close to call when its floating-point power lies within a
+# quarter of the threshold, or within the transform's rounding error, of it.
+def too_close(power, threshold):
+    return abs(power - threshold) <= 0.25 * threshold + 8 * math.sqrt(power) + 64
+
+
+def expected_flags(frame, coefficients, context_words, ratio):
+    """Transient flags of bins 0 to 255 from a floating-point transform of the windowed frame.
+
+    Each entry names the channel that trips the bin ("left", "right" or
+    "both"), is "" for a bin that stays clear, or None where it is too close
+    to call.
+    """
+    if ratio == 0:
+        return [""] * model.HALF
+    points = model.window(frame, coefficients)
+    z = np.array([complex(real, imaginary) for real, imaginary in points])
+    X = np.fft.fft(z)
+    mirrored = np.conj(X[(-np.arange(model.POINTS)) % model.POINTS])
+    powers = (np.abs((X + mirrored) / 2) ** 2, np.abs((X - mirrored) / 2j) ** 2)
+    flags = []
+    for k in range(model.HALF):
+        old = model.decode_context(context_words[k])
+        thresholds = [float(old[channel]) * 2 ** ratio for channel in (0, 1)]
+        power = [float(powers[channel][k]) for channel in (0, 1)]
+        if any(too_close(power[channel], thresholds[channel]) for channel in (0, 1)):
+            flags.append(None)
+            continue
+        trips = [power[channel] > thresholds[channel] for channel in (0, 1)]
+        flags.append({(True, True): "both", (True, False): "left", (False, True): "right"}.get(tuple(trips), ""))
+    return flags
+
+
+def check_transient_job(stream, config, coefficients, kind, burst_bin=None, burst_channel=None):
+    """Compare the model's flags of the stream's next hop with the floating-point ones.
+
+    A steady hop must flag no bin. An onset hop must flag the burst bin, and
+    only through the burst's channel. Returns the flagged bins.
+    """
+    frame = stream.frame()
+    X = model.forward_fft(model.window(frame, coefficients))
+    bins = model.pass1(X, stream.context, config)
+    flagged = [entry.k for entry in bins[:model.HALF] if entry.transient]
+    expected = expected_flags(frame, coefficients, stream.context, config.transient_ratio)
+    for k, flag in enumerate(expected):
+        if flag is not None and bool(flag) != (k in flagged):
+            raise AssertionError(f"hop {stream.hop} bin {k}: model flag {k in flagged}, float flag '{flag}'")
+    unsure = [k for k, flag in enumerate(expected) if flag is None]
+    if len(unsure) > 8:
+        raise AssertionError(f"hop {stream.hop}: {len(unsure)} bins too close to the threshold to check")
+    if kind == "steady" and flagged:
+        raise AssertionError(f"steady hop {stream.hop} flags bins {flagged}")
+    if kind == "onset":
+        if burst_bin not in flagged:
+            raise AssertionError(f"onset hop {stream.hop} leaves bin {burst_bin} unflagged")
+        channels = {expected[k] for k in flagged if expected[k] is not None}
+        if channels != {burst_channel}:
+            raise AssertionError(f"onset hop {stream.hop} trips channels {channels}")
+    if bins[model.HALF].bin_word >> 63 != bins[model.HALF - 1].bin_word >> 63:
+        raise AssertionError("bin 256 does not carry bin 255's flag")
+    return flagged
+
+
+TRANSIENT_RATIO = 4
+ATTACK_SHIFT = 1
+SURROUND_FLOOR = 300
+
+
+def transient_case(case):
+    case.write(0, model.hann_window_words())
+    coefficients = model.window_coefficients(model.hann_window_words())
+    rng = random.Random(707)
+
+    # constants with stray high bits, which the registers must drop
+    case.write(model.ADDRESS_RATIO, [0x5A5A5A50 | TRANSIENT_RATIO])
+    case.write(model.ADDRESS_ATTACK, [0xFFFFFFF0 | ATTACK_SHIFT])
+    case.write(model.ADDRESS_FLOOR, [0xFFFFFC00 | SURROUND_FLOOR])
+    case.read(model.ADDRESS_CAPABILITY, 8)
+    config = case.block.config
+
+    # steady tones in both channels, then a loud tone on one channel from the middle of hop 3's frame
+    streams = {}
+    for pair, channel, bin_index in ((80, "left", 100), (81, "right", 151)):
+        steady = even_tones(rng, 7 * model.HALF, -20.0, 3, -40.0)
+        samples = burst(steady, 3 * model.HALF + model.HALF, bin_index, -10.0, channel == "right")
+        streams[pair] = (Stream(samples), channel, bin_index)
+
+    # hop 0 starts from a zero context, so every bin with power is flagged
+    kinds = ("first", "steady", "steady", "onset", "burst")
+    for hop, kind in enumerate(kinds):
+        for pair, (stream, channel, bin_index) in streams.items():
+            flagged = check_transient_job(stream, config, coefficients, kind, bin_index, channel)
+            if kind == "onset":
+                print(f"transient: pair {pair} hop {hop} flags bins {' '.join(map(str, flagged))}")
+            case.stream_job(pair, stream)
+
+    # the detector off again gives revision A's arithmetic on the burst's last hop
+    case.write(model.ADDRESS_RATIO, [0])
+    case.read(model.ADDRESS_RATIO, 3)
+    stream = streams[80][0]
+    check_transient_job(stream, config, coefficients, "steady")
+    case.stream_job(80, stream)
+
+    # A flagged bin's surround gain drops to the floor and is never raised by it
+    for pair, surround_curve, floor in ((20, 0, FLOOR_ABOVE), (21, 1023, FLOOR_BELOW)):
+        floor_job(case, coefficients, pair, surround_curve, floor)
+
+
+FLOOR_RATIO = 10
+FLOOR_ATTACK = 15
+FLOOR_ABOVE = 376
+FLOOR_BELOW = 100
+
+
+def floor_job(case, coefficients, pair, surround_curve, floor):
+    """First hop of a pair, a tone in both channels, with every surround curve entry set to one value.
+
+    The context is zero, so every bin with power is flagged. A floor above the
+    curve must leave the curve's gain, so with a curve of 0 both surrounds are
+    silent; a floor below it must take the floor in every flagged bin.
+    """
+    curve = [(1023 - 48 * c, surround_curve) for c in range(16)]
+    case.write(model.ADDRESS_COHERENCE, [model.coherence_word(entry) for entry in curve])
+    case.write(model.ADDRESS_RATIO, [FLOOR_RATIO])
+    case.write(model.ADDRESS_ATTACK, [FLOOR_ATTACK])
+    case.write(model.ADDRESS_FLOOR, [floor])
+    config = case.block.config
+
+    amplitude = FULL_SCALE * 10 ** (-10.0 / 20)
+    samples = [(to_sample(amplitude * math.sin(2 * math.pi * 37.25 * n / model.POINTS)),
+                to_sample(0.5 * amplitude * math.sin(2 * math.pi * 37.25 * n / model.POINTS + 0.3)))
+               for n in range(model.POINTS)]
+    stream = Stream(samples)
+    X = model.forward_fft(model.window(stream.frame(), coefficients))
+    bins = model.pass1(X, stream.context, config)
+    flagged = [entry for entry in bins[:model.HALF] if entry.transient]
+    if len(flagged) < model.HALF // 2:
+        raise AssertionError(f"floor job of pair {pair}: only {len(flagged)} bins flagged")
+    expected = min(surround_curve, floor)
+    wrong = [entry.k for entry in flagged if entry.steering.surround_gain != expected]
+    if wrong:
+        raise AssertionError(f"floor job of pair {pair}: flagged bins {wrong[:8]} do not take gain {expected}")
+    result = case.stream_job(pair, stream)
+    surround = result.audio[2 * model.HALF:4 * model.HALF]
+    if surround_curve == 0 and any(surround):
+        raise AssertionError(f"floor job of pair {pair}: surrounds not silent under a curve of 0")
+    if surround_curve != 0 and not any(surround):
+        raise AssertionError(f"floor job of pair {pair}: surrounds silent under the floor")
+    print(f"transient: pair {pair} first hop, surround curve {surround_curve}, floor {floor}: "
+          f"{len(flagged)} bins flagged, surround gain {expected}")
+
+
 def reset_segments(block, trace):
     first = Case("reset", block, trace)
     first.write(0, model.hann_window_words())
@@ -375,6 +571,7 @@
     "errors": errors_case,
     "levels": levels_case,
     "tones": tones_case,
+    "transient": transient_case,
     "pairs": pairs_case,
 }
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -31,11 +31,12 @@
 statistics and steering units hand on.
 
 ``Block`` takes the messages and job commands in the order the testbench sends
-them. A command takes effect after every earlier message, and a job's report
-follows its result, so the model gives the order of every output but no
-timing. The completion stamp is not modelled. Every 32-bit transform word and
-64-bit statistic is range-checked as it is formed, and an overflow raises
-``OverflowError``.
+them. It models revision B unless built with ``revision=REVISION_A``, which
+drops writes to the three transient registers. A command takes effect after
+every earlier message, and a job's report follows its result, so the model
+gives the order of every output but no timing. The completion stamp is not
+modelled. Every 32-bit transform word and 64-bit statistic is range-checked as
+it is formed, and an overflow raises ``OverflowError``.
 
 Running
 =======
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -171,14 +171,17 @@
 
 def test_registers_and_errors():
     block = model.Block(lanes=2)
-    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x12A
-    assert model.Block(lanes=1).read_register(model.ADDRESS_CAPABILITY) == 0x11A
+    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x12B
+    assert model.Block(lanes=1, revision=model.REVISION_A).read_register(model.ADDRESS_CAPABILITY) == 0x11A
     assert block.read_register(model.ADDRESS_SEEDS) == 0xA75B1135
     assert block.read_register(model.ADDRESS_PAN + 16) == 1023 | (1023 << 10) | (960 << 20)
     assert block.read_register(model.ADDRESS_COHERENCE + 15) == 303 | (720 << 10)
 
-    block.receive(model.write_message(0x102, [0xFFFFFFFF, 0xFFFFFFFF, 0x1, 0x7, 0x7, 0x7]))
-    assert [block.read_register(0x102 + i) for i in range(6)] == [0xF, 0x7, 0x1, 0, 0, 0]
+    block.receive(model.write_message(0x102, [0xFFFFFFFF, 0xFFFFFFFF, 0x1, 0xFFFFFFF7, 0x7, 0xFFFFFFFF]))
+    assert [block.read_register(0x102 + i) for i in range(6)] == [0xF, 0x7, 0x1, 0x7, 0x7, 0x3FF]
+    revision_a = model.Block(revision=model.REVISION_A)
+    revision_a.receive(model.write_message(0x105, [0x7, 0x7, 0x7]))
+    assert [revision_a.read_register(0x105 + i) for i in range(3)] == [0, 0, 0]
     block.receive(model.write_message(model.ADDRESS_CAPABILITY, [0, 5]))
     assert block.read_register(model.ADDRESS_ERRORS) == 0
 
@@ -196,6 +199,71 @@
     assert block.read_register(0x120) == model.pan_word(model.reset_pan_curve()[0])
 
 
+# Revision B
+
+def test_transient_detector_threshold():
+    assert not model.transient((1000, 0), (0, 0), 0)
+    assert model.transient((1, 0), (0, 0), 1)
+    assert not model.transient((64, 0), (4, 0), 4)
+    assert model.transient((65, 0), (4, 0), 4)
+    assert model.transient((0, 65), (0, 4), 4)
+    # the largest stored power shifted by 15 leaves 64 bits and must not wrap
+    largest = model.decode_power((63 << 10) | 1023)
+    assert not model.transient(((1 << 63) - 1, 0), (largest, 0), 15)
+
+
+def transient_pass(config):
+    rng = random.Random(12)
+    quiet = gen_cases.programme(rng, 512, level_db=-30.0)
+    loud = gen_cases.programme(rng, 512, level_db=-24.0)
+    context = run_frame(quiet, config=config).context_words
+    X = model.forward_fft(model.window(loud, HANN))
+    return context, model.pass1(X, context, config)
+
+
+def test_flagged_bins_attack_and_restart():
+    config = model.Config(transient_ratio=3, attack_shift=1, surround_floor=77)
+    context, bins = transient_pass(config)
+    flagged = [entry.k for entry in bins[:256] if entry.transient]
+    assert 0 < len(flagged) < 256
+    for entry in bins[:256]:
+        old = model.decode_context(context[entry.k])
+        shift = 1 if entry.transient else config.hop_shift
+        assert entry.smoothed == tuple(model.hop_smooth(i, o, shift) for i, o in zip(entry.instant, old))
+        assert (entry.bin_word >> 63) == entry.transient
+        curve = config.coherence_curve[entry.steering.coherence][1]
+        if entry.transient:
+            assert entry.cross_smoothed == entry.smoothed
+            assert entry.steering.surround_gain == min(curve, 77)
+        else:
+            assert entry.steering.surround_gain == curve
+    assert bins[256].bin_word == bins[255].bin_word
+
+
+def test_floor_drops_a_flagged_gain_and_never_raises_it():
+    # one bin word, flagged and not, under a curve whose surround entries lie on both sides of the floor
+    config = model.Config(transient_ratio=3, surround_floor=400)
+    config.coherence_curve = [(1023, 100 + 50 * c) for c in range(16)]
+    point = (1 << 20, -(1 << 19))
+    seen = set()
+    rng = random.Random(5)
+    for word in (rng.getrandbits(63) for _ in range(2000)):
+        _, coherence = model.steering_indices(word)
+        curve = config.coherence_curve[coherence][1]
+        for flag in (0, 1):
+            steering = model.steer(word | (flag << 63), point, point, 5, config)
+            assert steering.surround_gain == (min(curve, 400) if flag else curve)
+            seen.add((flag, curve < 400))
+    assert seen == {(0, False), (0, True), (1, False), (1, True)}
+
+
+def test_ratio_zero_is_revision_a():
+    config = model.Config(transient_ratio=0, attack_shift=5, surround_floor=1023)
+    _, bins = transient_pass(config)
+    assert not any(entry.transient for entry in bins)
+    assert all(entry.bin_word >> 63 == 0 for entry in bins)
+
+
 def test_job_commands_and_reports():
     block = model.Block()
     block.receive(model.write_message(0, model.hann_window_words()))
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,7 +31,9 @@
 with ``$readmemh`` into a 129-bit array. A report line has three hex digits,
 the status in the first and the pair in the other two.
 
-A ``case.txt`` line gives the message kind (``job``, ``write``, ``read`` or
+The first line of ``case.txt`` names the revision the model was set to
+(``revision B``), so the testbench knows which capability word to expect.
+Every other ``case.txt`` line gives the message kind (``job``, ``write``, ``read`` or
 ``unknown``), the index of its first beat in ``fs_in.hex`` and its beat count,
 and for a job the pair of its header. A ``command`` line gives the pair of a
 job command in its last field. The command is issued before the ``fs_in`` beat
@@ -84,6 +86,16 @@
                 channels over incoherent noise, once with the reset seeds (pair
                 60) and once with seeds whose phase at bin 0 would be a quarter
                 turn (pair 61).
+``transient``   The three transient constants written with stray high bits
+                (ratio 4, fast-attack shift 1, surround floor 300) and read
+                back, then five hops each of two pairs of steady tones on even
+                bins over a quiet comb. From the middle of hop 3's frame a
+                loud tone joins the left channel of pair 80 (bin 100) and the
+                right channel of pair 81 (bin 151). The ratio is then set to 0
+                and pair 80 runs a sixth hop. Last come two first hops of a
+                tone in both channels, at ratio 2^10 and fast-attack shift
+                15: pair 20 with every ``cs`` entry 0 and floor 376, pair 21
+                with every ``cs`` entry 1023 and floor 100.
 ``pairs``       A job for pair 0 with its full message, then 511 jobs cut at
                 beat 16, each with its header and the first 32 samples of a
                 random frame. Pairs 1 to 255 are each commanded just before
@@ -122,6 +134,30 @@
 and the seeds, reads pan curve word 16, and reissues the job for pair 70. Its
 expected outputs come from the reset values of every register.
 
+Transient case
+==============
+
+Every frame of a steady stream is the same, because its tones sit on even
+bins and repeat every hop, so from hop 1 on the instantaneous power of each
+bin stays within a factor of two of its stored power. The generator checks
+each hop's flags against a floating-point transform of the same windowed
+frame: every bin farther than a quarter of the threshold from it must be
+flagged exactly when the floating-point power exceeds the decoded stored
+power times ``2**k``, and at most eight bins may be that close. It also
+checks that hops 1 and 2 flag nothing, that the onset hop flags the burst bin
+through the burst's channel alone, that bin 256 carries bin 255's flag, and
+that the sixth hop flags nothing. Hop 0 starts from a zero context and flags
+every bin with power. The onset hop flags bins 17, 43, 59, 93, 95, 97 to 103
+and 107 of pair 80, and bins 43, 105, 137, 139, 145, 147, 149 to 153, 155,
+167, 175, 217 and 233 of pair 81 (printed by the generator).
+
+The two first hops at the end check the surround floor. Their context is
+zero, so all 256 bins are flagged. A flagged bin's surround gain is the
+smaller of ``cs[coh]`` and the floor, so pair 20's surrounds (values 512 to
+1023 of the value order) must be silent, and every bin of pair 21 takes the
+floor of 100. The generator requires both, from the model's gains and from
+its audio.
+
 Open points
 ===========
 
