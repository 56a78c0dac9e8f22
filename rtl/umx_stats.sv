// Statistics unit
//
// Pass 1 separates the left and right spectra of each bin, forms the four
// instantaneous statistics, smooths them over hops and sends the new context
// words out two bins a beat, then smooths across bins and stores the encoded
// word of each bin. Pass 2 separates the spectra again and reads the stored
// word back, so both passes reach the steering unit at the same fixed latency.
module umx_stats (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [3:0]   hop_shift,
    input  logic [2:0]   bin_shift,

    input  logic         pass_valid,
    input  logic         pass_second,
    input  logic [8:0]   pass_bin,
    input  logic [63:0]  pass_front,
    input  logic [63:0]  pass_back,
    input  logic [63:0]  context_data,

    output logic         context_beat_valid,
    output logic [127:0] context_beat,

    output logic         steer_valid,
    output logic         steer_second,
    output logic [8:0]   steer_bin,
    output logic [63:0]  steer_stats,
    output logic [63:0]  steer_left,
    output logic [63:0]  steer_right
);

localparam int DEPTH = 9;

// Bin control
logic [DEPTH:1] stage_valid;
logic [DEPTH:1] stage_second;
logic [8:0]     stage_bin [1:DEPTH];

always_ff @(posedge clk) begin
    if (reset)
        stage_valid <= '0;
    else
        stage_valid <= {stage_valid[DEPTH-1:1], pass_valid};
end

// Datapath clock
logic datapath_clock;
logic datapath_enable;

assign datapath_enable = pass_valid | (|stage_valid[DEPTH-1:1]);

umx_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (datapath_clock)
);

always_ff @(posedge datapath_clock) begin
    stage_second <= {stage_second[DEPTH-1:1], pass_second};
    stage_bin[1] <= pass_bin;
    for (int i = 2; i <= DEPTH; i++)
        stage_bin[i] <= stage_bin[i-1];
end

// Settings
// Local copies keep the wide shift selects next to their multiplexers. The
// configuration holds still while a job runs, so the copies lag it harmlessly.
logic [3:0] hop_setting;
logic [2:0] bin_setting;

always_ff @(posedge datapath_clock) begin
    hop_setting <= hop_shift;
    bin_setting <= bin_shift;
end

// Separation
logic signed [31:0] front_real;
logic signed [31:0] front_imag;
logic signed [31:0] back_real;
logic signed [31:0] back_imag;
logic signed [32:0] left_real_sum;
logic signed [32:0] left_imag_sum;
logic signed [32:0] right_real_sum;
logic signed [32:0] right_imag_sum;

assign front_real     = pass_front[31:0];
assign front_imag     = pass_front[63:32];
assign back_real      = pass_back[31:0];
assign back_imag      = pass_back[63:32];
assign left_real_sum  = 33'(front_real) + 33'(back_real);
assign left_imag_sum  = 33'(front_imag) - 33'(back_imag);
assign right_real_sum = 33'(front_imag) + 33'(back_imag);
assign right_imag_sum = 33'(back_real) - 33'(front_real);

logic [63:0] left_stage [1:DEPTH];
logic [63:0] right_stage [1:DEPTH];
logic [63:0] context_stage [1:4];

always_ff @(posedge datapath_clock) begin
    left_stage[1]    <= {left_imag_sum[32:1], left_real_sum[32:1]};
    right_stage[1]   <= {right_imag_sum[32:1], right_real_sum[32:1]};
    context_stage[1] <= context_data;
end

// Spectra and context delay
always_ff @(posedge datapath_clock) begin
    for (int i = 2; i <= DEPTH; i++) begin
        left_stage[i]  <= left_stage[i-1];
        right_stage[i] <= right_stage[i-1];
    end
    for (int i = 2; i <= 4; i++)
        context_stage[i] <= context_stage[i-1];
end

// Instantaneous statistics
logic signed [63:0] instant_left;
logic signed [63:0] instant_right;
logic signed [63:0] instant_real;
logic signed [63:0] instant_imag;

umx_stats_instant u_instant (
    .clk         (datapath_clock),
    .left_real   (left_stage[1][31:0]),
    .left_imag   (left_stage[1][63:32]),
    .right_real  (right_stage[1][31:0]),
    .right_imag  (right_stage[1][63:32]),
    .power_left  (instant_left),
    .power_right (instant_right),
    .cross_real  (instant_real),
    .cross_imag  (instant_imag)
);

// Hop smoothing
logic signed [63:0] smoothed_left;
logic signed [63:0] smoothed_right;
logic signed [63:0] smoothed_real;
logic signed [63:0] smoothed_imag;

umx_stats_hop #(.MANTISSA(10), .SIGNED(1'b0)) u_hop_left (
    .clk       (datapath_clock),
    .hop_shift (hop_setting),
    .instant   (instant_left),
    .stored    (context_stage[4][15:0]),
    .smoothed  (smoothed_left)
);

umx_stats_hop #(.MANTISSA(10), .SIGNED(1'b0)) u_hop_right (
    .clk       (datapath_clock),
    .hop_shift (hop_setting),
    .instant   (instant_right),
    .stored    (context_stage[4][31:16]),
    .smoothed  (smoothed_right)
);

umx_stats_hop #(.MANTISSA(9), .SIGNED(1'b1)) u_hop_real (
    .clk       (datapath_clock),
    .hop_shift (hop_setting),
    .instant   (instant_real),
    .stored    (context_stage[4][47:32]),
    .smoothed  (smoothed_real)
);

umx_stats_hop #(.MANTISSA(9), .SIGNED(1'b1)) u_hop_imag (
    .clk       (datapath_clock),
    .hop_shift (hop_setting),
    .instant   (instant_imag),
    .stored    (context_stage[4][63:48]),
    .smoothed  (smoothed_imag)
);

// Context words
logic [63:0]  context_word;
logic [63:0]  context_held;
logic         context_odd;

umx_stats_encode #(.MANTISSA(10), .SIGNED(1'b0)) u_context_left (
    .clk   (datapath_clock),
    .value (smoothed_left),
    .field (context_word[15:0])
);

umx_stats_encode #(.MANTISSA(10), .SIGNED(1'b0)) u_context_right (
    .clk   (datapath_clock),
    .value (smoothed_right),
    .field (context_word[31:16])
);

umx_stats_encode #(.MANTISSA(9), .SIGNED(1'b1)) u_context_real (
    .clk   (datapath_clock),
    .value (smoothed_real),
    .field (context_word[47:32])
);

umx_stats_encode #(.MANTISSA(9), .SIGNED(1'b1)) u_context_imag (
    .clk   (datapath_clock),
    .value (smoothed_imag),
    .field (context_word[63:48])
);

always_ff @(posedge datapath_clock) begin
    if (stage_valid[7] & ~stage_bin[7][0])
        context_held <= context_word;
end

// Beats from odd bins of pass 1
always_ff @(posedge clk) begin
    if (reset)
        context_odd <= 1'b0;
    else
        context_odd <= stage_valid[6] & ~stage_second[6] & stage_bin[6][0] & ~stage_bin[6][8];
end

assign context_beat_valid = context_odd;
assign context_beat       = {context_word, context_held} & {128{context_odd}};

// Cross-bin smoothing
// The loop registers are cleared by reset and after bin 256 of every pass 1
// has been encoded, which sets them up for the next bin 0.
logic               smoothed_first;
logic               advance;
logic               clear;
logic               loop_enable;
logic               loop_clock;
logic signed [63:0] binned_left;
logic signed [63:0] binned_right;
logic signed [63:0] binned_real;
logic signed [63:0] binned_imag;

assign smoothed_first = stage_bin[6] == 9'd0;
assign advance        = stage_valid[7] & ~stage_second[7] & ~stage_bin[7][8];
assign clear          = reset | (stage_valid[8] & ~stage_second[8] & stage_bin[8][8]);
assign loop_enable    = advance | clear;

umx_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (loop_clock)
);

umx_stats_recursion u_bins_left (
    .clk            (datapath_clock),
    .loop_clock     (loop_clock),
    .bin_shift      (bin_setting),
    .smoothed       (smoothed_left),
    .smoothed_first (smoothed_first),
    .clear          (clear),
    .result         (binned_left)
);

umx_stats_recursion u_bins_right (
    .clk            (datapath_clock),
    .loop_clock     (loop_clock),
    .bin_shift      (bin_setting),
    .smoothed       (smoothed_right),
    .smoothed_first (smoothed_first),
    .clear          (clear),
    .result         (binned_right)
);

umx_stats_recursion u_bins_real (
    .clk            (datapath_clock),
    .loop_clock     (loop_clock),
    .bin_shift      (bin_setting),
    .smoothed       (smoothed_real),
    .smoothed_first (smoothed_first),
    .clear          (clear),
    .result         (binned_real)
);

umx_stats_recursion u_bins_imag (
    .clk            (datapath_clock),
    .loop_clock     (loop_clock),
    .bin_shift      (bin_setting),
    .smoothed       (smoothed_imag),
    .smoothed_first (smoothed_first),
    .clear          (clear),
    .result         (binned_imag)
);

// Bin word
// Bit 63 carries the transient flag of revision B and stays low here.
logic [62:0] bin_word;

umx_stats_encode #(.MANTISSA(10), .SIGNED(1'b0)) u_word_left (
    .clk   (datapath_clock),
    .value (binned_left),
    .field (bin_word[15:0])
);

umx_stats_encode #(.MANTISSA(10), .SIGNED(1'b0)) u_word_right (
    .clk   (datapath_clock),
    .value (binned_right),
    .field (bin_word[31:16])
);

umx_stats_encode #(.MANTISSA(9), .SIGNED(1'b1)) u_word_real (
    .clk   (datapath_clock),
    .value (binned_real),
    .field (bin_word[47:32])
);

umx_stats_encode #(.MANTISSA(8), .SIGNED(1'b1)) u_word_imag (
    .clk   (datapath_clock),
    .value (binned_imag),
    .field (bin_word[62:48])
);

// Bin statistics memory
// Pass 1 writes each word as it leaves the encoder. Pass 2 reads two cycles
// ahead of the steering output. The two passes are more than a transform
// apart, so the write and read requests never meet.
logic        memory_enable;
logic        memory_write;
logic [7:0]  memory_address;
logic [63:0] memory_data;
logic        memory_store;
logic        memory_fetch;

assign memory_store = stage_valid[8] & ~stage_second[8] & ~stage_bin[8][8];
assign memory_fetch = stage_valid[6] & stage_second[6];

always_ff @(posedge clk) begin
    if (reset) begin
        memory_enable <= 1'b0;
        memory_write  <= 1'b0;
    end else begin
        memory_enable <= memory_store | memory_fetch;
        memory_write  <= memory_store;
    end
end

always_ff @(posedge clk) begin
    if (memory_store)
        memory_address <= stage_bin[8][7:0];
    else
        memory_address <= stage_bin[6][8] ? 8'd255 : stage_bin[6][7:0];
end

umx_ram256x64 u_bins (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({1'b0, bin_word}),
    .read_data  (memory_data)
);

// Steering outputs
assign steer_valid  = stage_valid[DEPTH];
assign steer_second = stage_second[DEPTH];
assign steer_bin    = stage_bin[DEPTH];
assign steer_stats  = stage_second[DEPTH] ? memory_data : {1'b0, bin_word};
assign steer_left   = left_stage[DEPTH];
assign steer_right  = right_stage[DEPTH];

endmodule
