--- a/rtl/umx_jobctl.sv
+++ b/rtl/umx_jobctl.sv
@@ -2,8 +2,8 @@
 // command before the report marks it repeated. Each accepted job header enters
 // a small queue in message order, and the job at its head is reported once its
 // last result beat leaves on fs_out. Reports wait in a two-entry queue whose
-// head drives the job_done pins, stamped with the hop count and the cycles
-// since the last reference tick.
+// head drives the job_done pins, stamped with the hop count and the time since
+// the last reference tick in units of 256 cycles.
 module umx_jobctl (
     input  logic        clk,
     input  logic        reset,
@@ -156,6 +156,7 @@
 logic        tick_previous;
 logic        tick_edge;
 logic [15:0] hop_count;
+logic [1:0]  cycle_prescale;
 logic [21:0] cycle_count;
 logic [31:0] stamp;
 
@@ -178,6 +179,15 @@
 
 assign tick_edge = tick_synchronized & ~tick_previous;
 
+// The counter advances once in four cycles, so that a whole hop at 32 kHz fits
+// in the stamp. The prescaler clears with it.
+always_ff @(posedge clk) begin
+    if (reset || tick_edge)
+        cycle_prescale <= 2'd0;
+    else
+        cycle_prescale <= cycle_prescale + 2'd1;
+end
+
 always_ff @(posedge clk) begin
     if (reset) begin
         hop_count   <= 16'd0;
@@ -185,7 +195,7 @@
     end else if (tick_edge) begin
         hop_count   <= hop_count + 16'd1;
         cycle_count <= 22'd0;
-    end else if (cycle_count != '1) begin
+    end else if (cycle_prescale == 2'd3 && cycle_count != '1) begin
         cycle_count <= cycle_count + 22'd1;
     end
 end
--- a/rtl/umx_config.sv
+++ b/rtl/umx_config.sv
@@ -245,7 +245,7 @@
 always_comb begin
     register_word = 32'd0;
     case (stage1_address)
-        ADDRESS_CAPABILITY: register_word = {16'd0, 8'd1, 4'(LANES), REVISION};
+        ADDRESS_CAPABILITY: register_word = {16'd0, 8'd3, 4'(LANES), REVISION};
         ADDRESS_ERRORS:     register_word = {16'd0, error_count};
         ADDRESS_HOP_SHIFT:  register_word = {28'd0, hop_shift};
         ADDRESS_BIN_SHIFT:  register_word = {29'd0, bin_shift};
