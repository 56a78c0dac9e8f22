--- a/rtl/umx_config.sv
+++ b/rtl/umx_config.sv
@@ -304,13 +304,23 @@
 // Configuration checks
 // The ingest holds configuration messages while a read is answered, so a
 // write never meets a window read.
+// The checks start once reset has been held for 8 cycles, the least that the pins allow, since
+// before a reset every register, the reset flops included, can hold anything.
+`ifndef SYNTHESIS
+int unsigned reset_length = 0;
+bit checking = 1'b0;
+
 always_ff @(posedge clk) begin
-    if (!reset) begin
+    reset_length <= reset ? reset_length + 1 : 0;
+    if (reset && reset_length >= 7)
+        checking <= 1'b1;
+    if (!reset && checking) begin
         assert (!(config_write && read_window))
             else $error("configuration write during a window read");
         assert (!(config_read && config_busy))
             else $error("configuration read while a read is answered");
     end
 end
+`endif
 
 endmodule
--- a/rtl/umx_fft.sv
+++ b/rtl/umx_fft.sv
@@ -603,8 +603,16 @@
 
 `ifndef SYNTHESIS
 // Port checks
+// The checks start once reset has been held for 8 cycles, the least that the pins allow, since
+// before a reset every register, the reset flops included, can hold anything.
+int unsigned reset_length = 0;
+bit checking = 1'b0;
+
 always_ff @(posedge clk) begin
-    if (!reset) begin
+    reset_length <= reset ? reset_length + 1 : 0;
+    if (reset && reset_length >= 7)
+        checking <= 1'b1;
+    if (!reset && checking) begin
         for (int b = 0; b < 8; b++) begin
             assert ($onehot0(read_select[b]))
                 else $error("bank %0d sees two reads in one cycle", b);
--- a/rtl/umx_jobctl.sv
+++ b/rtl/umx_jobctl.sv
@@ -258,8 +258,18 @@
         queue_started <= queue_started + 2'd1;
 end
 
+// Checks
+// The checks start once reset has been held for 8 cycles, the least that the pins allow, since
+// before a reset every register, the reset flops included, can hold anything.
+`ifndef SYNTHESIS
+int unsigned reset_length = 0;
+bit checking = 1'b0;
+
 always_ff @(posedge clk) begin
-    if (!reset) begin
+    reset_length <= reset ? reset_length + 1 : 0;
+    if (reset && reset_length >= 7)
+        checking <= 1'b1;
+    if (!reset && checking) begin
         assert (!engine_started || (queue_valid[queue_started] && queue_pair[queue_started] == job_pair))
             else $error("engine started a job out of order");
         assert (!job_accepted || !queue_valid[queue_tail] || report)
@@ -270,5 +280,6 @@
             else $error("report queue overflow");
     end
 end
+`endif
 
 endmodule
--- a/rtl/umx_link_in.sv
+++ b/rtl/umx_link_in.sv
@@ -110,11 +110,21 @@
 
 // Link checks
 // The buffer must never be asked to take a beat while both entries are held.
+// The checks start once reset has been held for 8 cycles, the least that the pins allow, since
+// before a reset every register, the reset flops included, can hold anything.
+`ifndef SYNTHESIS
+int unsigned reset_length = 0;
+bit checking = 1'b0;
+
 always_ff @(posedge clk) begin
-    if (!reset) begin
+    reset_length <= reset ? reset_length + 1 : 0;
+    if (reset && reset_length >= 7)
+        checking <= 1'b1;
+    if (!reset && checking) begin
         assert (!(buffer_push && !buffer_pop && count == 2'd2))
             else $error("input link buffer overflow");
     end
 end
+`endif
 
 endmodule
--- a/rtl/umx_link_out.sv
+++ b/rtl/umx_link_out.sv
@@ -143,11 +143,21 @@
 // FIFO checks
 // Every source checks out_space before it issues, so a write into a full
 // FIFO is a fault of the source.
+// The checks start once reset has been held for 8 cycles, the least that the pins allow, since
+// before a reset every register, the reset flops included, can hold anything.
+`ifndef SYNTHESIS
+int unsigned reset_length = 0;
+bit checking = 1'b0;
+
 always_ff @(posedge clk) begin
-    if (!reset) begin
+    reset_length <= reset ? reset_length + 1 : 0;
+    if (reset && reset_length >= 7)
+        checking <= 1'b1;
+    if (!reset && checking) begin
         assert (!(beat_valid && !fifo_pop && count == 5'(DEPTH)))
             else $error("output FIFO overflow");
     end
 end
+`endif
 
 endmodule
--- a/rtl/upmixer.sv
+++ b/rtl/upmixer.sv
@@ -430,8 +430,17 @@
 // Beat bus sources
 // A beat from two sources at once, or a nonzero beat from an idle source,
 // would corrupt the bus.
+// The checks start once reset has been held for 8 cycles, the least that the pins allow, since
+// before a reset every register, the reset flops included, can hold anything.
+`ifndef SYNTHESIS
+int unsigned reset_length = 0;
+bit checking = 1'b0;
+
 always_ff @(posedge clk) begin
-    if (!reset[BRANCH_LINK_OUT]) begin
+    reset_length <= reset[BRANCH_LINK_OUT] ? reset_length + 1 : 0;
+    if (reset[BRANCH_LINK_OUT] && reset_length >= 7)
+        checking <= 1'b1;
+    if (!reset[BRANCH_LINK_OUT] && checking) begin
         assert ($onehot0({engine_beat_valid, context_beat_valid, ola_beat_valid, config_beat_valid}))
             else $error("two sources drive the beat bus");
         assert (engine_beat_valid || (engine_beat_data == '0 && !engine_beat_last))
@@ -444,5 +453,6 @@
             else $error("configuration beat not zero while idle");
     end
 end
+`endif
 
 endmodule
