--- a/rtl/umx_config.sv
+++ b/rtl/umx_config.sv
@@ -36,7 +36,7 @@
     output logic [31:0]  seeds,
     output logic [959:0] pan_curve,
     output logic [319:0] coherence_curve,
-    output logic [31:0]  transient_ratio,
+    output logic [3:0]   transient_ratio,
     output logic [3:0]   attack_shift,
     output logic [9:0]   surround_floor
 );
@@ -111,12 +111,12 @@
     if (REVISION == 4'hB) begin : g_transient
         always_ff @(posedge clk) begin
             if (reset) begin
-                transient_ratio <= 32'd0;
+                transient_ratio <= 4'd0;
                 attack_shift    <= 4'd0;
                 surround_floor  <= 10'd0;
             end else if (write_register) begin
                 if (config_address == ADDRESS_RATIO)
-                    transient_ratio <= config_data;
+                    transient_ratio <= config_data[3:0];
                 if (config_address == ADDRESS_ATTACK)
                     attack_shift <= config_data[3:0];
                 if (config_address == ADDRESS_FLOOR)
@@ -124,7 +124,7 @@
             end
         end
     end else begin : g_no_transient
-        assign transient_ratio = 32'd0;
+        assign transient_ratio = 4'd0;
         assign attack_shift    = 4'd0;
         assign surround_floor  = 10'd0;
     end
@@ -250,7 +250,7 @@
         ADDRESS_HOP_SHIFT:  register_word = {28'd0, hop_shift};
         ADDRESS_BIN_SHIFT:  register_word = {29'd0, bin_shift};
         ADDRESS_SEEDS:      register_word = seeds;
-        ADDRESS_RATIO:      register_word = transient_ratio;
+        ADDRESS_RATIO:      register_word = {28'd0, transient_ratio};
         ADDRESS_ATTACK:     register_word = {28'd0, attack_shift};
         ADDRESS_FLOOR:      register_word = {22'd0, surround_floor};
         default: begin
--- a/rtl/umx_stats.sv
+++ b/rtl/umx_stats.sv
@@ -3,8 +3,11 @@
 // Pass 1 separates the left and right spectra of each bin, forms the four
 // instantaneous statistics, smooths them over hops and sends the new context
 // words out two bins a beat, then smooths across bins and stores the encoded
-// word of each bin. Pass 2 separates the spectra again and reads the stored
-// word back, so both passes reach the steering unit at the same fixed latency.
+// word of each bin. A bin whose instantaneous power jumps above its stored
+// power by the programmed ratio is flagged: it takes the fast-attack shift,
+// restarts the cross-bin recursion and carries the flag in bit 63 of its word.
+// Pass 2 separates the spectra again and reads the stored word back, so both
+// passes reach the steering unit at the same fixed latency.
 module umx_stats (
     input  logic         clk,
     input  logic         reset,
@@ -12,6 +15,8 @@
 
     input  logic [3:0]   hop_shift,
     input  logic [2:0]   bin_shift,
+    input  logic [3:0]   transient_ratio,
+    input  logic [3:0]   attack_shift,
 
     input  logic         pass_valid,
     input  logic         pass_second,
@@ -71,10 +76,14 @@
 // configuration holds still while a job runs, so the copies lag it harmlessly.
 logic [3:0] hop_setting;
 logic [2:0] bin_setting;
+logic [3:0] ratio_setting;
+logic [3:0] attack_setting;
 
 always_ff @(posedge datapath_clock) begin
-    hop_setting <= hop_shift;
-    bin_setting <= bin_shift;
+    hop_setting    <= hop_shift;
+    bin_setting    <= bin_shift;
+    ratio_setting  <= transient_ratio;
+    attack_setting <= attack_shift;
 end
 
 // Separation
@@ -134,15 +143,52 @@
     .cross_imag  (instant_imag)
 );
 
+// Transient detector
+// The threshold S_old << k reaches 78 bits for a large stored exponent, so it
+// is formed and compared at 79 bits and never wraps. The shift of each
+// threshold is taken from the context word one stage early, because the
+// context delay line holds it there already.
+function automatic logic [6:0] threshold_shift(input logic [5:0] exponent, input logic [3:0] ratio);
+    threshold_shift = ((exponent > 6'd53) ? 7'd53 : 7'(exponent)) + 7'(ratio);
+endfunction
+
+function automatic logic exceeds(input logic [63:0] instant, input logic [9:0] mantissa, input logic [6:0] shift);
+    logic [78:0] threshold;
+    threshold = 79'(mantissa) << shift;
+    exceeds   = 79'(instant) > threshold;
+endfunction
+
+logic [6:0] threshold_shift_left;
+logic [6:0] threshold_shift_right;
+logic [8:5] transient;
+
+always_ff @(posedge datapath_clock) begin
+    threshold_shift_left  <= threshold_shift(context_stage[3][15:10], ratio_setting);
+    threshold_shift_right <= threshold_shift(context_stage[3][31:26], ratio_setting);
+end
+
+always_ff @(posedge datapath_clock) begin
+    transient[5] <= (ratio_setting != 4'd0)
+                  & (exceeds(instant_left, context_stage[4][9:0], threshold_shift_left)
+                   | exceeds(instant_right, context_stage[4][25:16], threshold_shift_right));
+    transient[6] <= transient[5];
+    transient[7] <= transient[6];
+    transient[8] <= transient[7];
+end
+
 // Hop smoothing
+// A flagged bin smooths all four statistics with the fast-attack shift.
+logic [3:0]         hop_select;
 logic signed [63:0] smoothed_left;
 logic signed [63:0] smoothed_right;
 logic signed [63:0] smoothed_real;
 logic signed [63:0] smoothed_imag;
 
+assign hop_select = transient[5] ? attack_setting : hop_setting;
+
 umx_stats_hop #(.MANTISSA(10), .SIGNED(1'b0)) u_hop_left (
     .clk       (datapath_clock),
-    .hop_shift (hop_setting),
+    .hop_shift (hop_select),
     .instant   (instant_left),
     .stored    (context_stage[4][15:0]),
     .smoothed  (smoothed_left)
@@ -150,7 +196,7 @@
 
 umx_stats_hop #(.MANTISSA(10), .SIGNED(1'b0)) u_hop_right (
     .clk       (datapath_clock),
-    .hop_shift (hop_setting),
+    .hop_shift (hop_select),
     .instant   (instant_right),
     .stored    (context_stage[4][31:16]),
     .smoothed  (smoothed_right)
@@ -158,7 +204,7 @@
 
 umx_stats_hop #(.MANTISSA(9), .SIGNED(1'b1)) u_hop_real (
     .clk       (datapath_clock),
-    .hop_shift (hop_setting),
+    .hop_shift (hop_select),
     .instant   (instant_real),
     .stored    (context_stage[4][47:32]),
     .smoothed  (smoothed_real)
@@ -166,7 +212,7 @@
 
 umx_stats_hop #(.MANTISSA(9), .SIGNED(1'b1)) u_hop_imag (
     .clk       (datapath_clock),
-    .hop_shift (hop_setting),
+    .hop_shift (hop_select),
     .instant   (instant_imag),
     .stored    (context_stage[4][63:48]),
     .smoothed  (smoothed_imag)
@@ -219,8 +265,10 @@
 
 // Cross-bin smoothing
 // The loop registers are cleared by reset and after bin 256 of every pass 1
-// has been encoded, which sets them up for the next bin 0.
+// has been encoded, which sets them up for the next bin 0. A flagged bin
+// loads its own unshifted term, which restarts the recursion there.
 logic               smoothed_first;
+logic               smoothed_whole;
 logic               advance;
 logic               clear;
 logic               loop_enable;
@@ -231,6 +279,7 @@
 logic signed [63:0] binned_imag;
 
 assign smoothed_first = stage_bin[6] == 9'd0;
+assign smoothed_whole = smoothed_first | transient[6];
 assign advance        = stage_valid[7] & ~stage_second[7] & ~stage_bin[7][8];
 assign clear          = reset | (stage_valid[8] & ~stage_second[8] & stage_bin[8][8]);
 assign loop_enable    = advance | clear;
@@ -248,7 +297,8 @@
     .loop_clock     (loop_clock),
     .bin_shift      (bin_setting),
     .smoothed       (smoothed_left),
-    .smoothed_first (smoothed_first),
+    .smoothed_first (smoothed_whole),
+    .restart        (transient[7]),
     .clear          (clear),
     .result         (binned_left)
 );
@@ -258,7 +308,8 @@
     .loop_clock     (loop_clock),
     .bin_shift      (bin_setting),
     .smoothed       (smoothed_right),
-    .smoothed_first (smoothed_first),
+    .smoothed_first (smoothed_whole),
+    .restart        (transient[7]),
     .clear          (clear),
     .result         (binned_right)
 );
@@ -268,7 +319,8 @@
     .loop_clock     (loop_clock),
     .bin_shift      (bin_setting),
     .smoothed       (smoothed_real),
-    .smoothed_first (smoothed_first),
+    .smoothed_first (smoothed_whole),
+    .restart        (transient[7]),
     .clear          (clear),
     .result         (binned_real)
 );
@@ -278,14 +330,15 @@
     .loop_clock     (loop_clock),
     .bin_shift      (bin_setting),
     .smoothed       (smoothed_imag),
-    .smoothed_first (smoothed_first),
+    .smoothed_first (smoothed_whole),
+    .restart        (transient[7]),
     .clear          (clear),
     .result         (binned_imag)
 );
 
 // Bin word
-// Bit 63 carries the transient flag of revision B and stays low here.
 logic [62:0] bin_word;
+logic        bin_flag;
 
 umx_stats_encode #(.MANTISSA(10), .SIGNED(1'b0)) u_word_left (
     .clk   (datapath_clock),
@@ -325,6 +378,14 @@
 assign memory_store = stage_valid[8] & ~stage_second[8] & ~stage_bin[8][8];
 assign memory_fetch = stage_valid[6] & stage_second[6];
 
+// Transient flag of the word
+// The flag loads only with a stored word, so bin 256 keeps bin 255's flag as
+// it keeps bin 255's statistics.
+always_ff @(posedge datapath_clock) begin
+    if (memory_store)
+        bin_flag <= transient[8];
+end
+
 always_ff @(posedge clk) begin
     if (reset) begin
         memory_enable <= 1'b0;
@@ -347,7 +408,7 @@
     .enable     (memory_enable),
     .write      (memory_write),
     .address    (memory_address),
-    .write_data ({1'b0, bin_word}),
+    .write_data ({bin_flag, bin_word}),
     .read_data  (memory_data)
 );
 
@@ -355,7 +416,7 @@
 assign steer_valid  = stage_valid[DEPTH];
 assign steer_second = stage_second[DEPTH];
 assign steer_bin    = stage_bin[DEPTH];
-assign steer_stats  = stage_second[DEPTH] ? memory_data : {1'b0, bin_word};
+assign steer_stats  = stage_second[DEPTH] ? memory_data : {bin_flag, bin_word};
 assign steer_left   = left_stage[DEPTH];
 assign steer_right  = right_stage[DEPTH];
 
--- a/rtl/umx_stats_recursion.sv
+++ b/rtl/umx_stats_recursion.sv
@@ -5,12 +5,14 @@
 // static select, and the three terms meet in one carry-save row and one adder.
 // The loop register is cleared after each pass 1, so the first bin needs no
 // load path: with Q at zero the loop gives the term, which is S itself there.
+// A restart loads the term, unshifted for that bin, in place of the sum.
 module umx_stats_recursion (
     input  logic               clk,
     input  logic               loop_clock,
     input  logic [2:0]         bin_shift,
     input  logic signed [63:0] smoothed,
     input  logic               smoothed_first,
+    input  logic               restart,
     input  logic               clear,
     output logic signed [63:0] result
 );
@@ -56,9 +58,13 @@
 
 // Loop register
 // The clock runs only for a step or a clear, so holding costs no multiplexer in the loop.
+// The restart select is a register output and settles long before the sum,
+// so the loop keeps one multiplexer level after its adder.
 always_ff @(posedge loop_clock) begin
     if (clear)
         result <= '0;
+    else if (restart)
+        result <= term;
     else
         result <= next_result;
 end
--- a/rtl/umx_steer.sv
+++ b/rtl/umx_steer.sv
@@ -4,7 +4,9 @@
 // logarithms, and the two configured curves turn these into five gains. Pass 1
 // packs the gained front left and right spectra for the first inverse
 // transform. Pass 2 rotates the gained surrounds by a seeded phase and packs
-// them, and packs the center beside them.
+// them, and packs the center beside them. A bin flagged as transient in bit 63
+// of its word drops its surround gain to the surround floor: it takes the
+// smaller of the floor and the coherence curve's gain.
 module umx_steer (
     input  logic         clk,
     input  logic         reset,
@@ -13,6 +15,7 @@
     input  logic [31:0]  seeds,
     input  logic [959:0] pan_curve,
     input  logic [319:0] coherence_curve,
+    input  logic [9:0]   surround_floor,
 
     input  logic         steer_valid,
     input  logic         steer_second,
@@ -122,6 +125,7 @@
 logic        zero_imag;
 logic [3:0]  phase_left [1:4];
 logic [3:0]  phase_right [1:4];
+logic        transient [1:3];
 logic [63:0] left_stage [1:4];
 logic [63:0] right_stage [1:4];
 
@@ -136,6 +140,7 @@
     zero_imag      <= zero_imag_in;
     phase_left[1]  <= phase_edge ? 4'd0 : phase_left_sum[7:4];
     phase_right[1] <= phase_edge ? 4'd0 : phase_right_sum[7:4];
+    transient[1]   <= steer_stats[63];
     left_stage[1]  <= steer_left;
     right_stage[1] <= steer_right;
 end
@@ -192,6 +197,7 @@
     level_zero     <= zero_left | zero_right;
     phase_left[2]  <= phase_left[1];
     phase_right[2] <= phase_right[1];
+    transient[2]   <= transient[1];
     left_stage[2]  <= left_stage[1];
     right_stage[2] <= right_stage[1];
 end
@@ -225,6 +231,7 @@
     coherence_surround <= coherence_entry[19:10];
     phase_left[3]      <= phase_left[2];
     phase_right[3]     <= phase_right[2];
+    transient[3]       <= transient[2];
     left_stage[3]      <= left_stage[2];
     right_stage[3]     <= right_stage[2];
 end
@@ -239,8 +246,11 @@
 assign gain_left_product   = pan_left * coherence_front;
 assign gain_right_product  = pan_right * coherence_front;
 
-// Surround gain
-assign gain_surround = coherence_surround;
+// Surround gain: a flagged bin takes the floor only where it lies below the curve's gain
+logic floor_below;
+
+assign floor_below   = surround_floor < coherence_surround;
+assign gain_surround = (transient[3] & floor_below) ? surround_floor : coherence_surround;
 
 logic [9:0]         gain_left;
 logic [9:0]         gain_right;
--- a/rtl/upmixer.sv
+++ b/rtl/upmixer.sv
@@ -4,7 +4,8 @@
 // transforms drain into the overlap-add. Results, context and configuration
 // answers share one beat bus into the output FIFO on fs_out.
 module upmixer #(
-    parameter int LANES = 2
+    parameter int         LANES    = 2,
+    parameter logic [3:0] REVISION = 4'hB
 ) (
     input  logic         clk,
     input  logic         rst_n,
@@ -250,6 +251,8 @@
 logic [127:0] context_beat;
 logic [3:0]   hop_shift;
 logic [2:0]   bin_shift;
+logic [3:0]   transient_ratio;
+logic [3:0]   attack_shift;
 
 umx_stats u_stats (
     .clk                (clk),
@@ -263,6 +266,8 @@
     .context_data       (context_data),
     .hop_shift          (hop_shift),
     .bin_shift          (bin_shift),
+    .transient_ratio    (transient_ratio),
+    .attack_shift       (attack_shift),
     .steer_valid        (steer_valid),
     .steer_second       (steer_second),
     .steer_bin          (steer_bin),
@@ -277,6 +282,7 @@
 logic [31:0]  seeds;
 logic [959:0] pan_curve;
 logic [319:0] coherence_curve;
+logic [9:0]   surround_floor;
 
 umx_steer u_steer (
     .clk             (clk),
@@ -291,6 +297,7 @@
     .seeds           (seeds),
     .pan_curve       (pan_curve),
     .coherence_curve (coherence_curve),
+    .surround_floor  (surround_floor),
     .spectrum_valid  (spectrum_valid),
     .spectrum_second (spectrum_second),
     .spectrum_bin    (spectrum_bin),
@@ -335,7 +342,8 @@
 logic [127:0] config_beat_data;
 
 umx_config #(
-    .LANES (LANES)
+    .REVISION (REVISION),
+    .LANES    (LANES)
 ) u_config (
     .clk              (clk),
     .reset            (reset[BRANCH_CONFIG]),
@@ -361,9 +369,9 @@
     .seeds            (seeds),
     .pan_curve        (pan_curve),
     .coherence_curve  (coherence_curve),
-    .transient_ratio  (),
-    .attack_shift     (),
-    .surround_floor   ()
+    .transient_ratio  (transient_ratio),
+    .attack_shift     (attack_shift),
+    .surround_floor   (surround_floor)
 );
 
 // Output beat bus
