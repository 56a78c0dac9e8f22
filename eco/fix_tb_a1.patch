--- a/tb/upmixer_tb.sv
+++ b/tb/upmixer_tb.sv
@@ -500,9 +500,9 @@
         expected = out_beat[out_position];
         if (out_kind[out_position] == KIND_CAPABILITY) begin
           lanes_read <= int'(fs_out_data[7:4]);
-          if (fs_out_last !== expected[128] || fs_out_data[127:32] !== 96'h0 || fs_out_data[15:8] !== 8'h01 ||
+          if (fs_out_last !== expected[128] || fs_out_data[127:32] !== 96'h0 || fs_out_data[15:8] !== 8'h03 ||
               !(fs_out_data[3:0] inside {4'hA, 4'hB}) || !(fs_out_data[7:4] inside {4'h1, 4'h2}))
-            note_failure($sformatf("capability word %h: expected version 1, revision A or B, 1 or 2 lanes", got));
+            note_failure($sformatf("capability word %h: expected version 3, revision A or B, 1 or 2 lanes", got));
         end else if (got !== expected[128:0]) begin
           note_failure($sformatf("fs_out beat %0d (%s of a type %0d message): expected %h, got %h",
                                  out_position, section_name(kind, beat), kind, expected[128:0], got));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,10 +56,10 @@
                              beyond them.
 Report stamps                The hop count rises by the ticks seen since the
                              reset, and the cycle part is the cycles since
-                             the last tick divided by 64. Both allow for the
+                             the last tick divided by 256. Both allow for the
                              synchronizer and for a stamp taken up to 12
                              cycles after the last result beat.
-Capability word              Version 1, revision A or B, 1 or 2 lanes.
+Capability word              Version 3, revision A or B, 1 or 2 lanes.
 Reset window                 ``fs_in_ready``, ``job_cmd_ready``,
                              ``fs_out_valid`` and ``job_done_valid`` are low
                              at every clock edge from the fifth after
