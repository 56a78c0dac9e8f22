--- a/tb/upmixer_tb.sv
+++ b/tb/upmixer_tb.sv
@@ -155,6 +155,7 @@
   string first_failure = "";
   bit    run_over = 1'b0;
   int    lanes_read = 0;
+  logic [3:0] expected_revision = 4'h0;
   longint cycle = 0;
 
   // Random numbers
@@ -501,8 +502,8 @@
         if (out_kind[out_position] == KIND_CAPABILITY) begin
           lanes_read <= int'(fs_out_data[7:4]);
           if (fs_out_last !== expected[128] || fs_out_data[127:32] !== 96'h0 || fs_out_data[15:8] !== 8'h01 ||
-              !(fs_out_data[3:0] inside {4'hA, 4'hB}) || !(fs_out_data[7:4] inside {4'h1, 4'h2}))
-            note_failure($sformatf("capability word %h: expected version 1, revision A or B, 1 or 2 lanes", got));
+              fs_out_data[3:0] !== expected_revision || !(fs_out_data[7:4] inside {4'h1, 4'h2}))
+            note_failure($sformatf("capability word %h: expected version 1, revision %h, 1 or 2 lanes", got, expected_revision));
         end else if (got !== expected[128:0]) begin
           note_failure($sformatf("fs_out beat %0d (%s of a type %0d message): expected %h, got %h",
                                  out_position, section_name(kind, beat), kind, expected[128:0], got));
@@ -807,7 +808,8 @@
 
   // Case description
   // Each line of case.txt names a message of fs_in.hex by its first beat and
-  // beat count, or a command sent before the job that starts at a beat.
+  // beat count, or a command sent before the job that starts at a beat. The
+  // first line names the revision that the vectors were made for.
   task automatic check_message(input string path, input int line_number, input string word,
                                input int first, input int position, input int count, input int pair);
     logic [3:0] kind;
@@ -843,6 +845,7 @@
     int    length;
     int    pair;
     int    covered;
+    logic [3:0] revision;
     bit    pending [256];
     int    jobs_commanded [256];
 
@@ -867,6 +870,7 @@
     handle = $fopen(path, "r");
     line_number = 0;
     covered = 0;
+    revision = 4'h0;
     while ($fgets(line, handle) != 0) begin
       line_number = line_number + 1;
       word = "";
@@ -876,7 +880,10 @@
       void'($sscanf(line, "%s %d %d %d", word, position, length, pair));
       if (word == "")
         continue;
-      if (word == "command") begin
+      if (word == "revision") begin
+        if (line_number != 1 || $sscanf(line, "%s %h", word, revision) != 2 || !(revision inside {4'hA, 4'hB}))
+          abort_run($sformatf("%s line %0d: not understood", path, line_number));
+      end else if (word == "command") begin
         if (length != 0 || pair < 0 || pair > 255 || command_count >= COMMAND_LIMIT)
           abort_run($sformatf("%s line %0d: not understood", path, line_number));
         if (position != covered || position >= count)
@@ -907,6 +914,9 @@
       end
     end
     $fclose(handle);
+    if (revision == 4'h0)
+      abort_run($sformatf("%s names no revision", path));
+    expected_revision = revision;
     if (covered != count)
       abort_run($sformatf("%s describes %0d of the %0d beats of fs_in.hex", path, covered, count));
     for (int p = 0; p < 256; p++)
@@ -1210,6 +1220,7 @@
       "errors":       run_errors();
       "levels":       run_plain("levels");
       "tones":        run_plain("tones");
+      "transient":    run_plain("transient");
       "pairs":        run_pairs();
       "reset":        run_reset();
       "resetrandom":  run_reset_random();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,7 +59,8 @@
                              the last tick divided by 64. Both allow for the
                              synchronizer and for a stamp taken up to 12
                              cycles after the last result beat.
-Capability word              Version 1, revision A or B, 1 or 2 lanes.
+Capability word              Version 1, the revision named in ``case.txt``,
+                             1 or 2 lanes.
 Reset window                 ``fs_in_ready``, ``job_cmd_ready``,
                              ``fs_out_valid`` and ``job_done_valid`` are low
                              at every clock edge from the fifth after
@@ -87,10 +88,11 @@
                              cycles (3,200,000 in the pairs run).
 Vectors                      A missing file, a line that is not a beat or a
                              report, an empty ``fs_in.hex``, a ``case.txt``
-                             line that does not match its message in
-                             ``fs_in.hex``, or a command that does not stand
-                             right before a message or is followed by no job
-                             of its pair fails the run.
+                             that names no revision, a ``case.txt`` line that
+                             does not match its message in ``fs_in.hex``, or
+                             a command that does not stand right before a
+                             message or is followed by no job of its pair
+                             fails the run.
 ===========================  ================================================
 
 The internal reset is taken to act from the fifth edge that samples ``rst_n``
@@ -124,6 +126,7 @@
 ``+test=errors``                         errors      Reports are held while the unknown messages pass.
 ``+test=levels``                         levels      No stalls.
 ``+test=tones``                          tones       No stalls.
+``+test=transient``                      transient   No stalls. The transient detector on two pairs.
 ``+test=pairs``                          pairs       ``fs_out_ready`` high 50% of cycles, with no long
                                                      stalls, so the output FIFO stops pass 1 at issue
                                                      at other bins in each job, some just before bin
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=reset",
       "+test=resetrandom +seed=1",
       "+test=resetrandom +seed=2",
-      "+test=pairs"
+      "+test=pairs",
+      "+test=transient"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tests/unit/stats/make_vectors.py
+++ b/tests/unit/stats/make_vectors.py
@@ -74,6 +74,47 @@
     loud.bin_shift = 0
     yield "loud noise", window, noise_frame(rng, 24), first.context_words, loud, True
 
+    # tones jumping out of a quiet context, with the transient detector on
+    jump = random_config(rng)
+    jump.transient_ratio = 3
+    jump.attack_shift = 1
+    jump.surround_floor = 700
+    quiet = model.run_job(model.window(tone_frame(rng, 1 << 12), window), zero_context, [0] * model.WORDS, jump)
+    yield "transient tones", window, tone_frame(rng, 1 << 16), quiet.context_words, jump, True
+
+    # the largest ratio against stored words of every exponent, where the threshold needs 78 bits
+    wide = random_config(rng)
+    wide.transient_ratio = 15
+    wide.attack_shift = 15
+    wide.surround_floor = 1
+    yield "transient wide", window, noise_frame(rng, 24), random_context, wide, False
+
+
+# Surround classes that the transient jobs must each hold, with the rule whose miss each would show
+FLOOR_CLASSES = {
+    (True, True): "flagged, floor below the curve (a flagged bin that keeps its curve gain)",
+    (True, False): "flagged, floor above the curve (a floor that raises the gain)",
+    (False, True): "unflagged, floor below the curve (an unflagged bin that takes the floor)",
+    (False, False): "unflagged, floor above the curve (an unflagged bin that takes the floor)",
+}
+FLOOR_CLASS_BINS = 16
+
+
+def floor_tally(entries, config, tally):
+    """Counts the pass 2 bins of a transient job by flag and by the floor's side of the curve, where the two
+    gains would give different surrounds, so that a wrong choice between them changes a compared value."""
+    for entry in entries:
+        _, coherence = model.steering_indices(entry.bin_word)
+        curve = config.coherence_curve[coherence][1]
+        floor = config.surround_floor
+        if curve == floor:
+            continue
+        differs = any(model.gain_multiply(point, curve) != model.gain_multiply(point, floor)
+                      for point in (entry.left, entry.right))
+        if differs:
+            key = (bool(entry.bin_word >> 63), floor < curve)
+            tally[key] = tally.get(key, 0) + 1
+
 
 def config_line(config):
     pan = 0
@@ -83,7 +124,8 @@
     for i, entry in enumerate(config.coherence_curve):
         coherence |= model.coherence_word(entry) << (20 * i)
     value = config.hop_shift | (config.bin_shift << 4) | (config.seeds << 8) | (pan << 40) | (coherence << 1000)
-    return f"{value:0330x}"
+    value |= (config.transient_ratio << 1320) | (config.attack_shift << 1324) | (config.surround_floor << 1328)
+    return f"{value:0335x}"
 
 
 def corrupt(path):
@@ -111,10 +153,13 @@
         for _ in range(count):
             stimulus.append((job, 0, 0, 0, 0, 0, 0))
 
+    tally = {}
     for job, (name, window, frame, context, config, gaps) in enumerate(jobs(rng)):
         names.append(name)
         configs.append(config_line(config))
         result = model.run_job(model.window(frame, window), context, [0] * model.WORDS, config, trace=True)
+        if config.transient_ratio:
+            floor_tally(result.trace["pass2"], config, tally)
         X = result.trace["X"]
         idle(job, GAP)
 
@@ -125,6 +170,9 @@
                     idle(job, rng.randrange(1, 4))
                 front, back = model.pass_points(X, k)
                 word = context[k] if (second == 0 and k < model.HALF) else rng.getrandbits(64)
+                if second == 0 and k == model.HALF and config.transient_ratio:
+                    # bin 256 must take bin 255's flag, so its own context word would give the other one
+                    word = (1 << 64) - 1 if entry.bin_word >> 63 else 0
                 stimulus.append((job, 1, second, k, model.pack_point(front), model.pack_point(back), word))
 
                 steer.append((entry.bin_word, model.pack_point(entry.left), model.pack_point(entry.right)))
@@ -162,6 +210,13 @@
         corrupt(folder / f"{sys.argv[3]}.hex")
         return
     print(f"{len(names)} jobs ({', '.join(names)}), {len(stimulus)} cycles, {len(steer)} bins, {len(beats)} context beats")
+    short = [f"{text}: {tally.get(key, 0)} bins" for key, text in FLOOR_CLASSES.items()
+             if tally.get(key, 0) < FLOOR_CLASS_BINS]
+    if short:
+        sys.exit("FAIL: the transient jobs need " + str(FLOOR_CLASS_BINS) + " bins of each surround class; "
+                 + "; ".join(short))
+    print("surround bins by class: " + ", ".join(f"{FLOOR_CLASSES[key].split(' (')[0]} {tally[key]}"
+                                                  for key in FLOOR_CLASSES))
 
 
 if __name__ == "__main__":
--- a/tests/unit/stats/stats_tb.sv
+++ b/tests/unit/stats/stats_tb.sv
@@ -5,7 +5,7 @@
 int spectrum_latency = 17;
 int beat_latency     = 7;
 localparam int MAX_CYCLES       = 8192;
-localparam int MAX_BINS         = 4096;
+localparam int MAX_BINS         = 8192;
 localparam int MAX_JOBS         = 16;
 
 logic clk = 1'b0;
@@ -15,7 +15,7 @@
 
 // Vectors
 logic [207:0]  stimulus [0:MAX_CYCLES-1];
-logic [1319:0] configs [0:MAX_JOBS-1];
+logic [1339:0] configs [0:MAX_JOBS-1];
 logic [127:0]  beats [0:MAX_BINS-1];
 logic [191:0]  steers [0:MAX_BINS-1];
 logic [259:0]  spectra [0:MAX_BINS-1];
@@ -26,7 +26,7 @@
 string         folder;
 
 // Unit inputs
-logic [1319:0] config_word;
+logic [1339:0] config_word;
 logic [207:0]  line;
 logic         pass_valid;
 logic         pass_second;
@@ -66,6 +66,8 @@
     .scan_en            (1'b0),
     .hop_shift          (config_word[3:0]),
     .bin_shift          (config_word[6:4]),
+    .transient_ratio    (config_word[1323:1320]),
+    .attack_shift       (config_word[1327:1324]),
     .pass_valid         (pass_valid),
     .pass_second        (pass_second),
     .pass_bin           (pass_bin),
@@ -89,6 +91,7 @@
     .seeds           (config_word[39:8]),
     .pan_curve       (config_word[999:40]),
     .coherence_curve (config_word[1319:1000]),
+    .surround_floor  (config_word[1337:1328]),
     .steer_valid     (steer_valid),
     .steer_second    (steer_second),
     .steer_bin       (steer_bin),
--- a/tests/unit/io/config_tb.sv
+++ b/tests/unit/io/config_tb.sv
@@ -36,7 +36,7 @@
 logic [31:0]  seeds;
 logic [959:0] pan_curve;
 logic [319:0] coherence_curve;
-logic [31:0]  transient_ratio;
+logic [3:0]   transient_ratio;
 logic [3:0]   attack_shift;
 logic [9:0]   surround_floor;
 logic         fs_out_valid;
@@ -163,7 +163,7 @@
         16'h0102: return 32'h0000000F;
         16'h0103: return 32'h00000007;
         16'h0104: return 32'hFFFFFFFF;
-        16'h0105: return (REVISION == 4'hB) ? 32'hFFFFFFFF : 32'd0;
+        16'h0105: return (REVISION == 4'hB) ? 32'h0000000F : 32'd0;
         16'h0106: return (REVISION == 4'hB) ? 32'h0000000F : 32'd0;
         16'h0107: return (REVISION == 4'hB) ? 32'h000003FF : 32'd0;
         default: begin
@@ -280,7 +280,7 @@
         coherence[20*c +: 20] = model_read(16'h0140 + 16'(c))[19:0];
     if (hop_shift !== model_read(16'h0102)[3:0] || bin_shift !== model_read(16'h0103)[2:0]
             || seeds !== model_read(16'h0104) || pan_curve !== pan || coherence_curve !== coherence
-            || transient_ratio !== model_read(16'h0105) || attack_shift !== model_read(16'h0106)[3:0]
+            || transient_ratio !== model_read(16'h0105)[3:0] || attack_shift !== model_read(16'h0106)[3:0]
             || surround_floor !== model_read(16'h0107)[9:0]) begin
         errors++;
         $display("ERROR register outputs differ from the model at cycle %0d", cycle);
