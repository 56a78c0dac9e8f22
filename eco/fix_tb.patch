--- a/tb/upmixer_tb.sv
+++ b/tb/upmixer_tb.sv
@@ -585,8 +585,8 @@
 
     since_low = done_at - STAMP_EARLY - SYNC_MAX - tick_cycle[hop];
     since_high = done_at + STAMP_LATE - SYNC_MIN - tick_cycle[hop];
-    part_low = (since_low < 0) ? 0 : int'(since_low >>> 6);
-    part_high = int'(since_high >>> 6);
+    part_low = (since_low < 0) ? 0 : int'(since_low >>> 8);
+    part_high = int'(since_high >>> 8);
     if (part_low > 65535)
       part_low = 65535;
     if (part_high > 65535)
--- a/tests/unit/io/jobctl_tb.sv
+++ b/tests/unit/io/jobctl_tb.sv
@@ -84,6 +84,10 @@
 int          edges_since_tick = 0;
 bit          tick_pending = 1'b0;
 bit          tick_seen = 1'b0;
+int          stamps_made = 0;
+int          stamps_saturated = 0;
+bit          unit_edges_only = 1'b0;
+int          stamps_at_unit_end = 0;
 
 // Traffic settings
 bit          traffic = 1'b0;
@@ -111,9 +115,10 @@
 function automatic logic [15:0] coarse_cycles(input int edges);
     int count;
     count = (edges < 3) ? 0 : edges - 3;
-    if (count > 22'h3FFFFF)
-        count = 22'h3FFFFF;
-    return 16'(count >> 6);
+    count = count / 256;
+    if (count > 16'hFFFF)
+        count = 16'hFFFF;
+    return 16'(count);
 endfunction
 
 function automatic bit is_open(input logic [7:0] pair);
@@ -196,12 +201,18 @@
         job_pair       <= open_pair[started];
         started++;
     end else if (traffic && started > 0 && report_space && cycle - last_message > 3
-                 && edges_since_tick > 5 && tick_seen && $urandom_range(99) < result_percent) begin
+                 && edges_since_tick > 5 && tick_seen && $urandom_range(99) < result_percent
+                 && (!unit_edges_only || (edges_since_tick - 3) % 256 inside {0, 255})) begin
         logic [7:0] pair;
         pair = open_pair.pop_front();
         message_sent <= 1'b1;
         message_job  <= 1'b1;
         reports.push_back({pair, repeated[pair], open_error.pop_front(), 16'(hop), coarse_cycles(edges_since_tick)});
+        stamps_made++;
+        if (coarse_cycles(edges_since_tick) == 16'hFFFF)
+            stamps_saturated++;
+        if (unit_edges_only && (edges_since_tick - 3) % 256 == 255)
+            stamps_at_unit_end++;
         commanded[pair] = 1'b0;
         repeated[pair]  = 1'b0;
         quiet[pair]     = 4;
@@ -341,6 +352,35 @@
         $display("ERROR tick case %0d: %0d errors", number, errors - errors_before);
 endtask
 
+// Stamp windows
+// Traffic for a while from a given number of cycles after the last tick, with
+// none, some or all of the window's reports saturated.
+localparam int NONE_SATURATED = 0;
+localparam int SOME_SATURATED = 1;
+localparam int ALL_SATURATED = 2;
+
+task automatic stamp_window(input string name, input int start, input int length, input int saturation);
+    int made;
+    int saturated_made;
+    repeat (start - edges_since_tick) @(posedge clk);
+    made = stamps_made;
+    saturated_made = stamps_saturated;
+    traffic = 1'b1;
+    repeat (length) @(posedge clk);
+    traffic = 1'b0;
+    repeat (200) @(posedge clk);
+    made = stamps_made - made;
+    saturated_made = stamps_saturated - saturated_made;
+    $display("NOTE %s: %0d reports from cycle %0d after the tick, %0d saturated", name, made, start,
+             saturated_made);
+    if (made < 20 || (saturation == NONE_SATURATED && saturated_made != 0)
+            || (saturation == SOME_SATURATED && (saturated_made == 0 || saturated_made == made))
+            || (saturation == ALL_SATURATED && saturated_made != made)) begin
+        errors++;
+        $display("ERROR %s: %0d reports, %0d of them saturated", name, made, saturated_made);
+    end
+endtask
+
 task automatic pulse_reset();
     @(posedge clk);
     #0.2 rst_n = 1'b0;
@@ -395,15 +435,40 @@
         $finish;
     end
 
-    // Saturating cycle stamp
+    // One hop at 32 kHz
+    // 9,000,000 cycles from tick to tick. A 64-cycle unit would saturate
+    // 4,194,240 cycles after the tick.
     traffic = 1'b0;
     repeat (200) @(posedge clk);
     done_ready_percent = 100;
-    repeat (32'h400000 + 1000) @(posedge clk);
-    traffic = 1'b1;
     command_percent = 30;
     result_percent = 50;
-    repeat (3000) @(posedge clk);
+    raise_tick();
+    stamp_window("early in the hop", 100, 3000, NONE_SATURATED);
+    stamp_window("past 4,194,240 cycles", 4300000, 3000, NONE_SATURATED);
+    stamp_window("late in the hop", 8995000, 3000, NONE_SATURATED);
+    repeat (9000000 - 1 - edges_since_tick) @(posedge clk);
+    raise_tick();
+    stamp_window("after the 32 kHz hop", 100, 3000, NONE_SATURATED);
+
+    // Stamps on the last and first cycle of a unit
+    // A counter enabled a cycle early or late shows only there.
+    unit_edges_only = 1'b1;
+    stamp_window("at unit edges", 4000, 100000, NONE_SATURATED);
+    unit_edges_only = 1'b0;
+    if (stamps_at_unit_end < 20) begin
+        errors++;
+        $display("ERROR only %0d stamps on the last cycle of a unit", stamps_at_unit_end);
+    end
+
+    // Saturating cycle stamp
+    // The field reaches 0xFFFF 16,776,960 cycles after the tick and the counter
+    // stops 252 cycles later, 4 cycles before a 22-bit count would wrap.
+    stamp_window("before saturation", 16770000, 3000, NONE_SATURATED);
+    stamp_window("across saturation", 16776000, 2000, SOME_SATURATED);
+    stamp_window("saturated", 16800000, 3000, ALL_SATURATED);
+    raise_tick();
+    stamp_window("after saturation", 100, 3000, NONE_SATURATED);
 
     // Drain
     traffic = 1'b0;
@@ -418,7 +483,7 @@
     end
 
     if (errors == 0)
-        $display("PASS jobctl: %0d reports, %0d hops", reports_checked, hop);
+        $display("PASS jobctl: %0d reports, %0d hops, %0d stamps saturated", reports_checked, hop, stamps_saturated);
     else
         $fatal(1, "FAIL jobctl: %0d errors", errors);
     $finish;
--- a/tests/unit/io/config_tb.sv
+++ b/tests/unit/io/config_tb.sv
@@ -132,7 +132,7 @@
 function automatic logic [31:0] reset_value(input logic [15:0] address);
     int i;
     if (address == 16'h0100)
-        return {16'd0, 8'd1, 4'(LANES), REVISION};
+        return {16'd0, 8'd3, 4'(LANES), REVISION};
     if (address == 16'h0102)
         return 32'd2;
     if (address == 16'h0103)
--- a/tests/unit/io/faults.sh
+++ b/tests/unit/io/faults.sh
@@ -44,7 +44,9 @@
 fault jobctl umx_jobctl.sv "                    repeated[i] <= 1'b1;" "                    repeated[i] <= 1'b0;"
 fault jobctl umx_jobctl.sv "        header_commanded <= listed & ~running;" "        header_commanded <= listed;"
 fault jobctl umx_jobctl.sv "assign stamp = {hop_count, cycle_count[21:6]};" "assign stamp = {hop_count, cycle_count[20:5]};"
-fault jobctl umx_jobctl.sv "    end else if (cycle_count != '1) begin" "    end else begin"
+fault jobctl umx_jobctl.sv "    end else if (cycle_prescale == 2'd3 && cycle_count != '1) begin" "    end else if (cycle_prescale == 2'd3) begin"
+fault jobctl umx_jobctl.sv "    if (reset || tick_edge)" "    if (reset)"
+fault jobctl umx_jobctl.sv "    end else if (cycle_prescale == 2'd3 && cycle_count != '1) begin" "    end else if (cycle_prescale == 2'd2 && cycle_count != '1) begin"
 fault jobctl umx_jobctl.sv "        tick_previous <= 1'b1;" "        tick_previous <= 1'b0;"
 fault jobctl umx_jobctl.sv "    .reset    (1'b0)," "    .reset    (reset),"
 fault jobctl umx_jobctl.sv "assign report_space      = ~spare_valid;" "assign report_space      = 1'b1;"
--- a/tests/unit/io/README.rst
+++ b/tests/unit/io/README.rst
@@ -21,16 +21,19 @@
             mid-stream, no FIFO overflow (assertion)
 jobctl      ``header_commanded``, repeated commands, job errors, report order,
             pair, status and stamp against a model, ``report_space``,
-            ``jobs_idle``, the saturating cycle stamp, a command in the first
-            cycle after reset, ticks at the end of reset on both sides of
-            the counting boundary (first sampled at edges P - 3, P + 2,
-            P + 3 and P + 6 after the first edge P that samples ``rst_n``
-            high), ready and valid low in reset
-config      Reset values of every register and curve, writes to every address
-            from 0x100 to 0x15F and read-back, window writes and reads through
-            the real wrapper, the error counter and its saturation, answers
-            through the real output link under back-pressure, a reset in
-            mid-answer (revision A)
+            ``jobs_idle``, stamps early and late in a 32 kHz hop (9,000,000
+            cycles from tick to tick) and past 4,194,240 cycles, stamps made
+            only on the last and first cycle of a 256-cycle unit, the stamp
+            saturating 16,776,960 cycles after a tick and cleared by the next,
+            a command in the first cycle after reset, ticks at the end of
+            reset on both sides of the counting boundary (first sampled at
+            edges P - 3, P + 2, P + 3 and P + 6 after the first edge P that
+            samples ``rst_n`` high), ready and valid low in reset
+config      Reset values of every register and curve (capability version 3),
+            writes to every address from 0x100 to 0x15F and read-back, window
+            writes and reads through the real wrapper, the error counter and
+            its saturation, answers through the real output link under
+            back-pressure, a reset in mid-answer (revision A)
 config_b    The same test with ``REVISION`` set to B, where 0x105 to 0x107 hold
             their values
 reset       Internal reset and ``port_reset`` against the pin delayed by four
@@ -42,16 +45,20 @@
             old word in a write cycle
 ==========  ====================================================================
 
-``faults.sh`` plants 22 faults, one at a time, in a copy of the RTL (a wrong
+``faults.sh`` plants 24 faults, one at a time, in a copy of the RTL (a wrong
 ready margin, report space ignored, the repeat flag lost, the cycle stamp
-without saturation, the tick's edge detector or synchronizer reset the wrong
-way, a reset value off by one, the reset tree one stage short, the clock gate
-without reset, and others) and expects the matching test to fail. It then
-runs the job control test four more times, each with one tick case at the
-end of reset given the wrong expectation (``+tick_case_wrong=N``), and
+without saturation, the stamp prescaler not cleared by the tick or enabling
+the counter one cycle early, the tick's edge detector or synchronizer reset
+the wrong way, a reset value off by one, the reset tree one stage short, the
+clock gate without reset, and others) and expects the matching test to fail.
+It then runs the job control test four more times, each with one tick case
+at the end of reset given the wrong expectation (``+tick_case_wrong=N``), and
 expects each run to fail on that case. In its last run every fault and every
 wrong expectation was caught.
 
+The job control test runs about 26 M cycles, most of them in the long hop and
+the wait for saturation, and takes about 40 s.
+
 The tests do not cover the top level or the other units. The job control
 test drives the ingest, engine and output link from a model, so a mismatch
 in their timing assumptions shows only in the top-level testbench.
