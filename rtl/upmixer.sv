// Stereo to 5.0 spectral upmixer. Job messages on fs_in pass the ingest into
// the frame, context and tail memories, the engine runs the forward transform
// and two passes through statistics and steering, and the three inverse
// transforms drain into the overlap-add. Results, context and configuration
// answers share one beat bus into the output FIFO on fs_out.
module upmixer #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ref_tick,

    input  logic         fs_in_valid,
    output logic         fs_in_ready,
    input  logic         fs_in_last,
    input  logic [127:0] fs_in_data,

    output logic         fs_out_valid,
    input  logic         fs_out_ready,
    output logic         fs_out_last,
    output logic [127:0] fs_out_data,

    input  logic         job_cmd_valid,
    output logic         job_cmd_ready,
    input  logic [7:0]   job_cmd_pair,

    output logic         job_done_valid,
    input  logic         job_done_ready,
    output logic [7:0]   job_done_pair,
    output logic [1:0]   job_done_status,
    output logic [31:0]  job_done_stamp,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

// Reset branches
localparam int BRANCH_LINK_IN  = 0;
localparam int BRANCH_LINK_OUT = 1;
localparam int BRANCH_INGEST   = 2;
localparam int BRANCH_FFT      = 3;
localparam int BRANCH_STATS    = 4;
localparam int BRANCH_STEER    = 5;
localparam int BRANCH_OLA      = 6;
localparam int BRANCH_JOBCTL   = 7;
localparam int BRANCH_CONFIG   = 8;
localparam int BRANCHES        = 9;

logic                port_reset;
logic [BRANCHES-1:0] reset;

// Scan chains are stitched after placement.
assign scan_out = 16'd0;

umx_reset #(
    .BRANCHES (BRANCHES)
) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
);

// Input link
logic         link_valid;
logic         link_ready;
logic         link_last;
logic [127:0] link_data;

umx_link_in u_link_in (
    .clk         (clk),
    .reset       (reset[BRANCH_LINK_IN]),
    .port_reset  (port_reset),
    .fs_in_valid (fs_in_valid),
    .fs_in_ready (fs_in_ready),
    .fs_in_last  (fs_in_last),
    .fs_in_data  (fs_in_data),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_last   (link_last),
    .link_data   (link_data)
);

// Ingest
logic         job_available;
logic [7:0]   job_pair;
logic         context_complete;
logic         tail_complete;
logic [63:0]  frame_data_low;
logic [63:0]  frame_data_high;
logic [63:0]  context_data;
logic         job_take;
logic         frame_read;
logic [7:0]   frame_address;
logic         frame_release;
logic         context_read;
logic [7:0]   context_address;
logic         context_release;
logic         tail_write;
logic [7:0]   tail_address;
logic [127:0] tail_data;
logic         tail_free;
logic [7:0]   header_pair;
logic         header_commanded;
logic         job_accepted;
logic         job_error;
logic         jobs_idle;
logic         config_write;
logic         config_read;
logic [15:0]  config_address;
logic [31:0]  config_data;
logic [15:0]  config_count;
logic         window_write;
logic         window_read;
logic [7:0]   window_address;
logic [31:0]  window_data;
logic [31:0]  window_read_data;
logic         message_error;
logic         config_busy;

umx_ingest u_ingest (
    .clk              (clk),
    .reset            (reset[BRANCH_INGEST]),
    .scan_en          (scan_en),
    .link_valid       (link_valid),
    .link_ready       (link_ready),
    .link_last        (link_last),
    .link_data        (link_data),
    .job_available    (job_available),
    .job_pair         (job_pair),
    .context_complete (context_complete),
    .tail_complete    (tail_complete),
    .frame_data_low   (frame_data_low),
    .frame_data_high  (frame_data_high),
    .context_data     (context_data),
    .job_take         (job_take),
    .frame_read       (frame_read),
    .frame_address    (frame_address),
    .frame_release    (frame_release),
    .context_read     (context_read),
    .context_address  (context_address),
    .context_release  (context_release),
    .tail_write       (tail_write),
    .tail_address     (tail_address),
    .tail_data        (tail_data),
    .tail_free        (tail_free),
    .header_pair      (header_pair),
    .header_commanded (header_commanded),
    .job_accepted     (job_accepted),
    .job_error        (job_error),
    .jobs_idle        (jobs_idle),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_count     (config_count),
    .window_write     (window_write),
    .window_read      (window_read),
    .window_address   (window_address),
    .window_data      (window_data),
    .window_read_data (window_read_data),
    .message_error    (message_error),
    .config_busy      (config_busy)
);

// Engine
logic         pass_valid;
logic         pass_second;
logic [8:0]   pass_bin;
logic [63:0]  pass_front;
logic [63:0]  pass_back;
logic         spectrum_valid;
logic         spectrum_second;
logic [8:0]   spectrum_bin;
logic [63:0]  spectrum_front;
logic [63:0]  spectrum_back;
logic [63:0]  center_front;
logic [63:0]  center_back;
logic         drain_valid;
logic [1:0]   drain_transform;
logic [7:0]   drain_sample;
logic [63:0]  drain_first;
logic [63:0]  drain_second;
logic         readout_start;
logic         readout_done;
logic         engine_started;
logic         report_space;
logic [5:0]   out_space;
logic         engine_beat_valid;
logic         engine_beat_last;
logic [7:0]   engine_beat_pair;
logic [127:0] engine_beat_data;

umx_fft #(
    .LANES (LANES)
) u_fft (
    .clk              (clk),
    .reset            (reset[BRANCH_FFT]),
    .scan_en          (scan_en),
    .job_available    (job_available),
    .job_pair         (job_pair),
    .context_complete (context_complete),
    .tail_complete    (tail_complete),
    .frame_data_low   (frame_data_low),
    .frame_data_high  (frame_data_high),
    .job_take         (job_take),
    .frame_read       (frame_read),
    .frame_address    (frame_address),
    .frame_release    (frame_release),
    .context_read     (context_read),
    .context_address  (context_address),
    .context_release  (context_release),
    .pass_valid       (pass_valid),
    .pass_second      (pass_second),
    .pass_bin         (pass_bin),
    .pass_front       (pass_front),
    .pass_back        (pass_back),
    .spectrum_valid   (spectrum_valid),
    .spectrum_second  (spectrum_second),
    .spectrum_bin     (spectrum_bin),
    .spectrum_front   (spectrum_front),
    .spectrum_back    (spectrum_back),
    .center_front     (center_front),
    .center_back      (center_back),
    .drain_valid      (drain_valid),
    .drain_transform  (drain_transform),
    .drain_sample     (drain_sample),
    .drain_first      (drain_first),
    .drain_second     (drain_second),
    .readout_start    (readout_start),
    .readout_done     (readout_done),
    .engine_started   (engine_started),
    .report_space     (report_space),
    .out_space        (out_space),
    .beat_valid       (engine_beat_valid),
    .beat_last        (engine_beat_last),
    .beat_job         (engine_beat_pair),
    .beat_data        (engine_beat_data)
);

// Statistics
logic         steer_valid;
logic         steer_second;
logic [8:0]   steer_bin;
logic [63:0]  steer_stats;
logic [63:0]  steer_left;
logic [63:0]  steer_right;
logic         context_beat_valid;
logic [127:0] context_beat;
logic [3:0]   hop_shift;
logic [2:0]   bin_shift;

umx_stats u_stats (
    .clk                (clk),
    .reset              (reset[BRANCH_STATS]),
    .scan_en            (scan_en),
    .pass_valid         (pass_valid),
    .pass_second        (pass_second),
    .pass_bin           (pass_bin),
    .pass_front         (pass_front),
    .pass_back          (pass_back),
    .context_data       (context_data),
    .hop_shift          (hop_shift),
    .bin_shift          (bin_shift),
    .steer_valid        (steer_valid),
    .steer_second       (steer_second),
    .steer_bin          (steer_bin),
    .steer_stats        (steer_stats),
    .steer_left         (steer_left),
    .steer_right        (steer_right),
    .context_beat_valid (context_beat_valid),
    .context_beat       (context_beat)
);

// Steering
logic [31:0]  seeds;
logic [959:0] pan_curve;
logic [319:0] coherence_curve;

umx_steer u_steer (
    .clk             (clk),
    .reset           (reset[BRANCH_STEER]),
    .scan_en         (scan_en),
    .steer_valid     (steer_valid),
    .steer_second    (steer_second),
    .steer_bin       (steer_bin),
    .steer_stats     (steer_stats),
    .steer_left      (steer_left),
    .steer_right     (steer_right),
    .seeds           (seeds),
    .pan_curve       (pan_curve),
    .coherence_curve (coherence_curve),
    .spectrum_valid  (spectrum_valid),
    .spectrum_second (spectrum_second),
    .spectrum_bin    (spectrum_bin),
    .spectrum_front  (spectrum_front),
    .spectrum_back   (spectrum_back),
    .center_front    (center_front),
    .center_back     (center_back)
);

// Overlap-add
logic         ola_beat_valid;
logic         ola_beat_last;
logic         ola_beat_job;
logic [127:0] ola_beat_data;

umx_ola u_ola (
    .clk             (clk),
    .reset           (reset[BRANCH_OLA]),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_transform (drain_transform),
    .drain_sample    (drain_sample),
    .drain_first     (drain_first),
    .drain_second    (drain_second),
    .readout_start   (readout_start),
    .readout_done    (readout_done),
    .tail_write      (tail_write),
    .tail_address    (tail_address),
    .tail_data       (tail_data),
    .tail_free       (tail_free),
    .out_space       (out_space),
    .beat_valid      (ola_beat_valid),
    .beat_last       (ola_beat_last),
    .beat_job        (ola_beat_job),
    .beat_data       (ola_beat_data)
);

// Configuration
logic         config_beat_valid;
logic         config_beat_last;
logic         config_beat_job;
logic [127:0] config_beat_data;

umx_config #(
    .LANES (LANES)
) u_config (
    .clk              (clk),
    .reset            (reset[BRANCH_CONFIG]),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_count     (config_count),
    .message_error    (message_error),
    .window_write     (window_write),
    .window_read      (window_read),
    .window_address   (window_address),
    .window_data      (window_data),
    .window_read_data (window_read_data),
    .out_space        (out_space),
    .beat_valid       (config_beat_valid),
    .beat_last        (config_beat_last),
    .beat_job         (config_beat_job),
    .beat_data        (config_beat_data),
    .config_busy      (config_busy),
    .hop_shift        (hop_shift),
    .bin_shift        (bin_shift),
    .seeds            (seeds),
    .pan_curve        (pan_curve),
    .coherence_curve  (coherence_curve),
    .transient_ratio  (),
    .attack_shift     (),
    .surround_floor   ()
);

// Output beat bus
// Only one source drives the bus at a time, and an idle source holds its
// beat at zero, so the sources are simply ORed.
logic         beat_valid;
logic         beat_last;
logic         beat_job;
logic [127:0] beat_data;

assign beat_valid = engine_beat_valid | context_beat_valid | ola_beat_valid | config_beat_valid;
assign beat_last  = engine_beat_last | ola_beat_last | config_beat_last;
assign beat_job   = ola_beat_job | config_beat_job;
assign beat_data  = engine_beat_data | context_beat | ola_beat_data | config_beat_data;

// Output link
logic message_sent;
logic message_job;

umx_link_out u_link_out (
    .clk          (clk),
    .reset        (reset[BRANCH_LINK_OUT]),
    .port_reset   (port_reset),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_job     (beat_job),
    .beat_data    (beat_data),
    .out_space    (out_space),
    .report_space (report_space),
    .fs_out_valid (fs_out_valid),
    .fs_out_ready (fs_out_ready),
    .fs_out_last  (fs_out_last),
    .fs_out_data  (fs_out_data),
    .message_sent (message_sent),
    .message_job  (message_job)
);

// Job control
umx_jobctl u_jobctl (
    .clk              (clk),
    .reset            (reset[BRANCH_JOBCTL]),
    .port_reset       (port_reset),
    .ref_tick         (ref_tick),
    .job_cmd_valid    (job_cmd_valid),
    .job_cmd_ready    (job_cmd_ready),
    .job_cmd_pair     (job_cmd_pair),
    .job_done_valid   (job_done_valid),
    .job_done_ready   (job_done_ready),
    .job_done_pair    (job_done_pair),
    .job_done_status  (job_done_status),
    .job_done_stamp   (job_done_stamp),
    .header_pair      (header_pair),
    .header_commanded (header_commanded),
    .job_accepted     (job_accepted),
    .job_error        (job_error),
    .engine_started   (engine_started),
    .job_pair         (job_pair),
    .jobs_idle        (jobs_idle),
    .report_space     (report_space),
    .message_sent     (message_sent),
    .message_job      (message_job)
);

// Beat bus sources
// A beat from two sources at once, or a nonzero beat from an idle source,
// would corrupt the bus.
always_ff @(posedge clk) begin
    if (!reset[BRANCH_LINK_OUT]) begin
        assert ($onehot0({engine_beat_valid, context_beat_valid, ola_beat_valid, config_beat_valid}))
            else $error("two sources drive the beat bus");
        assert (engine_beat_valid || (engine_beat_data == '0 && !engine_beat_last))
            else $error("engine beat not zero while idle");
        assert (context_beat_valid || context_beat == '0)
            else $error("context beat not zero while idle");
        assert (ola_beat_valid || (ola_beat_data == '0 && !ola_beat_last && !ola_beat_job))
            else $error("overlap-add beat not zero while idle");
        assert (config_beat_valid || (config_beat_data == '0 && !config_beat_last && !config_beat_job))
            else $error("configuration beat not zero while idle");
    end
end

endmodule
