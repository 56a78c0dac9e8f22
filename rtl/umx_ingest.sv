// Ingest unit
//
// A message decoder takes the beats of fs_in one message at a time. Job
// messages fill the frame store (windowed, one point a cycle), the context
// store and, through the overlap-add, the tail memory, each section waiting at
// its first beat until the engine has handed that memory over. Configuration
// messages wait at their header until every earlier job has finished, then
// pass their words to the configuration unit.
module umx_ingest (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         link_valid,
    output logic         link_ready,
    input  logic         link_last,
    input  logic [127:0] link_data,

    output logic [7:0]   header_pair,
    input  logic         header_commanded,
    output logic         job_accepted,
    output logic         job_error,
    input  logic         jobs_idle,

    output logic         job_available,
    output logic [7:0]   job_pair,
    input  logic         job_take,
    output logic         context_complete,
    output logic         tail_complete,
    input  logic         frame_read,
    input  logic [7:0]   frame_address,
    input  logic         frame_release,
    output logic [63:0]  frame_data_low,
    output logic [63:0]  frame_data_high,
    input  logic         context_read,
    input  logic [7:0]   context_address,
    input  logic         context_release,
    output logic [63:0]  context_data,

    output logic         tail_write,
    output logic [7:0]   tail_address,
    output logic [127:0] tail_data,
    input  logic         tail_free,

    output logic         config_write,
    output logic         config_read,
    output logic [15:0]  config_address,
    output logic [31:0]  config_data,
    output logic [15:0]  config_count,
    output logic         message_error,
    input  logic         config_busy,
    input  logic         window_write,
    input  logic         window_read,
    input  logic [7:0]   window_address,
    input  logic [31:0]  window_data,
    output logic [31:0]  window_read_data
);

localparam logic [3:0] TYPE_JOB = 4'd1;
localparam logic [3:0] TYPE_CONFIG_WRITE = 4'd2;
localparam logic [3:0] TYPE_CONFIG_READ = 4'd3;

typedef enum logic [3:0] {
    HEADER,
    DECODE,
    CONSUME,
    FRAME_WAIT,
    FRAME,
    CONTEXT_WAIT,
    CONTEXT,
    TAIL_WAIT,
    TAIL,
    CONFIG_WORDS,
    DROP,
    FLUSH_FRAME,
    FLUSH_CONTEXT,
    FLUSH_TAIL
} state_t;

state_t      state;
state_t      plan;
logic        ready;
logic        accept;
logic [1:0]  decode_wait;
logic [15:0] beat_count;

// Header fields
logic [3:0]  header_type;
logic [15:0] header_address;
logic [15:0] header_words;
logic        header_last;

// Memory hand-over
logic        frame_free;
logic        frame_finishing;
logic        context_free;
logic        context_finishing;
logic        context_filled;
logic        tail_loaded;

// Beat register and its section
logic [127:0] beat;
logic [7:0]   beat_index;
logic         at_beat_255;
logic         at_beat_127;

// Windowing pipeline
logic        window_fetch;
logic        window_copy;
logic        multiply_valid;
logic        multiply_phase;
logic [7:0]  multiply_base;
logic [95:0] samples;
logic [15:0] window_high;
logic        window_busy;
logic        operand_valid;

// Context split
logic        split_valid;
logic        split_phase;

assign accept = link_valid & ready;
assign link_ready = ready;

assign at_beat_255 = beat_count[7:0] == 8'd255;
assign at_beat_127 = beat_count[6:0] == 7'd127;

// Message decoder
always_ff @(posedge clk) begin
    if (reset) begin
        state <= HEADER;
        plan <= HEADER;
        ready <= 1'b0;
        decode_wait <= '0;
        beat_count <= '0;
        job_accepted <= 1'b0;
        job_error <= 1'b0;
        message_error <= 1'b0;
        config_write <= 1'b0;
        config_read <= 1'b0;
        tail_write <= 1'b0;
        frame_free <= 1'b1;
        frame_finishing <= 1'b0;
        context_free <= 1'b1;
        context_finishing <= 1'b0;
        tail_loaded <= 1'b0;
        window_fetch <= 1'b0;
        split_valid <= 1'b0;
        split_phase <= 1'b0;
    end else begin
        job_accepted <= 1'b0;
        job_error <= 1'b0;
        message_error <= 1'b0;
        config_write <= 1'b0;
        config_read <= 1'b0;
        tail_write <= 1'b0;
        window_fetch <= 1'b0;

        if (frame_release)
            frame_free <= 1'b1;
        if (context_release)
            context_free <= 1'b1;
        if (!tail_free)
            tail_loaded <= 1'b0;
        if (frame_finishing && !window_busy)
            frame_finishing <= 1'b0;
        if (context_finishing && !split_valid)
            context_finishing <= 1'b0;

        if (split_valid && !split_phase)
            split_phase <= 1'b1;
        else
            split_valid <= 1'b0;

        case (state)
            HEADER: begin
                if (link_valid) begin
                    decode_wait <= 2'd2;
                    state <= DECODE;
                end
            end

            // header_commanded and jobs_idle are sampled two cycles after
            // header_pair settles, which leaves job control one register stage.
            // Every message waits while a read is answered, so an answer never
            // meets a job result on the beat bus or a frame on the window port.
            DECODE: begin
                if (decode_wait != 2'd0) begin
                    decode_wait <= decode_wait - 2'd1;
                end else if (config_busy) begin
                    state <= DECODE;
                end else if (header_type == TYPE_JOB) begin
                    state <= CONSUME;
                    ready <= 1'b1;
                    if (header_commanded) begin
                        job_accepted <= 1'b1;
                        plan <= header_last ? FLUSH_FRAME : FRAME_WAIT;
                    end else begin
                        message_error <= 1'b1;
                        plan <= header_last ? HEADER : DROP;
                    end
                end else if (header_type == TYPE_CONFIG_WRITE) begin
                    if (jobs_idle) begin
                        state <= CONSUME;
                        ready <= 1'b1;
                        message_error <= header_last == (header_words != 16'd0);
                        if (header_last)
                            plan <= HEADER;
                        else if (header_words == 16'd0)
                            plan <= DROP;
                        else
                            plan <= CONFIG_WORDS;
                    end
                end else if (header_type == TYPE_CONFIG_READ) begin
                    if (jobs_idle) begin
                        state <= CONSUME;
                        ready <= 1'b1;
                        config_read <= 1'b1;
                        message_error <= !header_last;
                        plan <= header_last ? HEADER : DROP;
                    end
                end else begin
                    state <= CONSUME;
                    ready <= 1'b1;
                    message_error <= 1'b1;
                    plan <= header_last ? HEADER : DROP;
                end
            end

            CONSUME: begin
                if (accept) begin
                    job_error <= plan == FLUSH_FRAME;
                    state <= plan;
                    ready <= plan == DROP || plan == CONFIG_WORDS;
                    beat_count <= '0;
                end
            end

            FRAME_WAIT: begin
                if (frame_free) begin
                    frame_free <= 1'b0;
                    state <= FRAME;
                    ready <= 1'b1;
                end
            end

            // Two points come from each beat, so ready drops for a cycle after every beat.
            FRAME: begin
                ready <= !accept;
                if (accept) begin
                    window_fetch <= 1'b1;
                    beat_count <= beat_count + 16'd1;
                    if (link_last || at_beat_255) begin
                        frame_finishing <= 1'b1;
                        ready <= 1'b0;
                        job_error <= link_last;
                        state <= link_last ? FLUSH_CONTEXT : CONTEXT_WAIT;
                    end
                end
            end

            CONTEXT_WAIT: begin
                if (context_free) begin
                    context_free <= 1'b0;
                    beat_count <= '0;
                    state <= CONTEXT;
                    ready <= 1'b1;
                end
            end

            CONTEXT: begin
                ready <= !accept;
                if (accept) begin
                    split_valid <= 1'b1;
                    split_phase <= 1'b0;
                    beat_count <= beat_count + 16'd1;
                    if (link_last || at_beat_127) begin
                        context_finishing <= 1'b1;
                        ready <= 1'b0;
                        job_error <= link_last;
                        state <= link_last ? FLUSH_TAIL : TAIL_WAIT;
                    end
                end
            end

            TAIL_WAIT: begin
                if (tail_free && !tail_loaded) begin
                    beat_count <= '0;
                    state <= TAIL;
                    ready <= 1'b1;
                end
            end

            TAIL: begin
                if (accept) begin
                    tail_write <= 1'b1;
                    beat_count <= beat_count + 16'd1;
                    if (link_last || at_beat_255) begin
                        tail_loaded <= 1'b1;
                        job_error <= link_last != at_beat_255;
                        ready <= !link_last;
                        state <= link_last ? HEADER : DROP;
                    end
                end
            end

            CONFIG_WORDS: begin
                if (accept) begin
                    config_write <= 1'b1;
                    beat_count <= beat_count + 16'd1;
                    if (link_last) begin
                        message_error <= beat_count + 16'd1 != header_words;
                        ready <= 1'b0;
                        state <= HEADER;
                    end else if (beat_count + 16'd1 == header_words) begin
                        message_error <= 1'b1;
                        state <= DROP;
                    end
                end
            end

            DROP: begin
                if (accept && link_last) begin
                    ready <= 1'b0;
                    state <= HEADER;
                end
            end

            FLUSH_FRAME: begin
                if (frame_free) begin
                    frame_free <= 1'b0;
                    frame_finishing <= 1'b1;
                    state <= FLUSH_CONTEXT;
                end
            end

            FLUSH_CONTEXT: begin
                if (context_free) begin
                    context_free <= 1'b0;
                    context_finishing <= 1'b1;
                    state <= FLUSH_TAIL;
                end
            end

            FLUSH_TAIL: begin
                if (tail_free && !tail_loaded) begin
                    tail_loaded <= 1'b1;
                    state <= HEADER;
                end
            end

            default: begin
                state <= HEADER;
                ready <= 1'b0;
            end
        endcase
    end
end

// Header capture
always_ff @(posedge clk) begin
    if (state == HEADER && link_valid) begin
        header_type <= link_data[127:124];
        header_pair <= link_data[7:0];
        header_address <= link_data[15:0];
        header_words <= link_data[31:16];
        header_last <= link_last;
    end
end

// Beat register
logic beat_clock;

umx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (beat_clock)
);

always_ff @(posedge beat_clock) begin
    beat <= link_data;
    beat_index <= beat_count[7:0];
end

// Job and section flags
always_ff @(posedge clk) begin
    if (reset) begin
        job_available <= 1'b0;
        context_filled <= 1'b0;
    end else begin
        if (job_take)
            job_available <= 1'b0;
        else if (frame_finishing && !window_busy)
            job_available <= 1'b1;

        if (context_release)
            context_filled <= 1'b0;
        else if (context_finishing && !split_valid)
            context_filled <= 1'b1;
    end
end

always_ff @(posedge clk) begin
    if ((state == FRAME_WAIT || state == FLUSH_FRAME) && frame_free)
        job_pair <= header_pair;
end

assign context_complete = context_filled;
assign tail_complete = tail_loaded;

// Configuration words
always_ff @(posedge clk) begin
    if (state == DECODE)
        config_address <= header_address;
    else if (state == CONFIG_WORDS && accept)
        config_address <= header_address + beat_count;
end

assign config_count = header_words;
assign config_data = beat[31:0];

// Tail words
assign tail_address = beat_index;
assign tail_data = {8'd0, beat[119:0]};

// Window memory
logic        window_enable;
logic        window_config;
logic [7:0]  window_select;

assign window_config = window_write | window_read;
assign window_enable = window_config | window_fetch;
assign window_select = window_config ? window_address : beat_index;

umx_ram256x32 u_window (
    .clk        (clk),
    .enable     (window_enable),
    .write      (window_write),
    .address    (window_select),
    .write_data (window_data),
    .read_data  (window_read_data)
);

// Windowing control
logic       product_valid;
logic [8:0] product_index;
logic       point_write_low;
logic       point_write_high;
logic [7:0] point_address;

always_ff @(posedge clk) begin
    if (reset) begin
        window_copy <= 1'b0;
        multiply_valid <= 1'b0;
        multiply_phase <= 1'b0;
        operand_valid <= 1'b0;
        product_valid <= 1'b0;
        point_write_low <= 1'b0;
        point_write_high <= 1'b0;
    end else begin
        window_copy <= window_fetch;

        if (window_copy) begin
            multiply_valid <= 1'b1;
            multiply_phase <= 1'b0;
        end else if (multiply_valid && !multiply_phase) begin
            multiply_phase <= 1'b1;
        end else begin
            multiply_valid <= 1'b0;
        end

        operand_valid <= multiply_valid;
        product_valid <= operand_valid;
        point_write_low <= product_valid & !product_index[8];
        point_write_high <= product_valid & product_index[8];
    end
end

assign window_busy = window_fetch | window_copy | multiply_valid | operand_valid | product_valid | point_write_low | point_write_high;

// Windowing clock
logic windowing_clock;
logic windowing_enable;

assign windowing_enable = window_copy | multiply_valid | operand_valid | product_valid;

umx_clock_gate u_windowing_gate (
    .clk         (clk),
    .enable      (windowing_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (windowing_clock)
);

// Samples held for the multiply
always_ff @(posedge windowing_clock) begin
    if (window_copy) begin
        samples <= {beat[111:88], beat[87:64], beat[47:24], beat[23:0]};
        multiply_base <= beat_index;
    end
end

// The coefficient pair arrives one cycle before the second point needs its high half.
always_ff @(posedge windowing_clock) begin
    if (multiply_valid && !multiply_phase)
        window_high <= window_read_data[31:16];
end

// Multiply operands
logic        [8:0]  operand_index;
logic signed [23:0] left_sample;
logic signed [23:0] right_sample;
logic        [15:0] coefficient;

always_ff @(posedge windowing_clock) begin
    left_sample <= multiply_phase ? samples[71:48] : samples[23:0];
    right_sample <= multiply_phase ? samples[95:72] : samples[47:24];
    coefficient <= multiply_phase ? window_high : window_read_data[15:0];
    operand_index <= {multiply_base, multiply_phase};
end

// Split multiply
logic signed [32:0] left_low;
logic signed [32:0] left_high;
logic signed [32:0] right_low;
logic signed [32:0] right_high;

always_ff @(posedge windowing_clock) begin
    left_low <= left_sample * $signed({1'b0, coefficient[7:0]});
    left_high <= left_sample * $signed({1'b0, coefficient[15:8]});
    right_low <= right_sample * $signed({1'b0, coefficient[7:0]});
    right_high <= right_sample * $signed({1'b0, coefficient[15:8]});
    product_index <= operand_index;
end

// Sum, round and scale
logic signed [40:0] left_sum;
logic signed [40:0] right_sum;
logic        [63:0] point;

assign left_sum = (41'(left_high) <<< 8) + 41'(left_low) + 41'sd262144;
assign right_sum = (41'(right_high) <<< 8) + 41'(right_low) + 41'sd262144;

always_ff @(posedge windowing_clock) begin
    point <= {{11{right_sum[40]}}, right_sum[39:19], {11{left_sum[40]}}, left_sum[39:19]};
    point_address <= product_index[7:0];
end

// Frame store
logic       frame_enable_low;
logic       frame_enable_high;
logic [7:0] frame_select;

assign frame_enable_low = point_write_low | frame_read;
assign frame_enable_high = point_write_high | frame_read;
assign frame_select = (point_write_low | point_write_high) ? point_address : frame_address;

umx_ram256x64 u_frame0 (
    .clk        (clk),
    .enable     (frame_enable_low),
    .write      (point_write_low),
    .address    (frame_select),
    .write_data (point),
    .read_data  (frame_data_low)
);

umx_ram256x64 u_frame1 (
    .clk        (clk),
    .enable     (frame_enable_high),
    .write      (point_write_high),
    .address    (frame_select),
    .write_data (point),
    .read_data  (frame_data_high)
);

// Context store
logic        context_enable;
logic [7:0]  context_select;
logic [63:0] context_word;

assign context_enable = split_valid | context_read;
assign context_select = split_valid ? {beat_index[6:0], split_phase} : context_address;
assign context_word = split_phase ? beat[127:64] : beat[63:0];

umx_ram256x64 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (split_valid),
    .address    (context_select),
    .write_data (context_word),
    .read_data  (context_data)
);

endmodule
