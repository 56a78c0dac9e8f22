// Sequencer of the transform engine.
// The job thread walks one job through its phases (F0, the forward stages, pass 1,
// I1, pass 2, I2 and I3) and hands each inverse transform's last stage to the drain
// thread, which feeds the overlap-add on lane 0 while the job thread goes on with
// whatever leaves lane 0 free. Every step issues at most one operation a lane a
// cycle, in a fixed order that lets each stage start in the cycle after the last.
module umx_fft_sequencer #(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       reset,

    input  logic       job_available,
    input  logic [7:0] job_pair,
    input  logic       context_complete,
    input  logic       tail_complete,
    input  logic [5:0] out_space,
    input  logic       report_space,
    input  logic       readout_done,
    input  logic       spectrum_valid,
    input  logic       spectrum_second,
    input  logic [8:0] spectrum_bin,
    input  logic       drain_finished,

    output logic       job_take,
    output logic       engine_started,
    output logic       frame_release,
    output logic       context_release,
    output logic       readout_start,
    output logic       header_valid,
    output logic [7:0] header_pair,
    output logic       work_set,

    output logic       frame_read,
    output logic [7:0] frame_address,
    output logic       context_read,
    output logic [7:0] context_address,

    output logic       lane0_valid,
    output logic       lane0_inverse,
    output logic       lane0_frame,
    output logic       lane0_write,
    output logic       lane0_pass,
    output logic       lane0_drain,
    output logic       lane0_set,
    output logic [8:0] lane0_first,
    output logic [8:0] lane0_second,
    output logic       lane0_second_read,
    output logic [7:0] lane0_twiddle,
    output logic [1:0] lane0_round,
    output logic [7:0] lane0_sample,

    output logic       lane1_valid,
    output logic       lane1_inverse,
    output logic       lane1_frame,
    output logic       lane1_set,
    output logic [8:0] lane1_first,
    output logic [8:0] lane1_second,
    output logic [7:0] lane1_twiddle
);

localparam logic [2:0] STEP_IDLE = 3'd0;
localparam logic [2:0] STEP_FRAME = 3'd1;
localparam logic [2:0] STEP_FORWARD = 3'd2;
localparam logic [2:0] STEP_PASS = 3'd3;
localparam logic [2:0] STEP_SETTLE = 3'd4;
localparam logic [2:0] STEP_INVERSE = 3'd5;
localparam logic [2:0] STEP_TAIL = 3'd6;

localparam logic [7:0] STAGE_LAST = (LANES == 2) ? 8'd127 : 8'd255;
localparam int FRAME_LANE = (LANES == 2) ? 1 : 0;

// Pass 1 reads X[k] and X[512-k], the last of which the final forward stage writes
// in its last cycle, so the pass leaves five idle cycles for the lane depth.
localparam logic [2:0] PASS_GAP = 3'd5;

// Insert a zero at bit position hole
function automatic logic [8:0] insert_zero(input logic [8:0] value, input logic [3:0] hole);
    logic [8:0] low_mask;
    low_mask = (9'd1 << hole) - 9'd1;
    return ((value & ~low_mask) << 1) | (value & low_mask);
endfunction

function automatic logic [7:0] reverse_bits(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
        reverse_bits[i] = value[7 - i];
endfunction

// Job thread state
logic [2:0] step;
logic [3:0] stage;
logic [8:0] count;
logic [1:0] round;
logic [2:0] gap;
logic       job_set;
logic [7:0] pair;

// Drain thread state
logic       drain_busy;
logic       drain_set;
logic [1:0] drain_round;
logic [7:0] drain_count;

// Output ordering
logic       tail_owed;
logic       readout_ready;

logic out_ready;
logic lane0_free;

assign out_ready = out_space >= 6'd12;
assign lane0_free = !drain_busy;
assign work_set = job_set;
assign header_pair = pair;

// Butterfly stage geometry
logic [3:0] span_bit;
logic       single_lane;
logic       lane1_alone;
logic       stage_inverse;
logic [3:0] split_bit;
logic [8:0] first_position;
logic [8:0] partner_position;
logic [8:0] split_mask;
logic [8:0] span_mask;
logic [8:0] low_mask;
logic [8:0] twiddle_wide;
logic [8:0] partner_twiddle_wide;

assign stage_inverse = step == STEP_INVERSE;
assign span_bit = stage_inverse ? 4'd8 - stage : stage;
assign single_lane = (LANES == 1) || (round == 2'd3 && stage == 4'd0);
assign lane1_alone = (LANES == 2) && round == 2'd3 && stage == 4'd0;
assign split_bit = (span_bit == 4'd7) ? 4'd0 : 4'd7;
assign split_mask = 9'd1 << split_bit;
assign span_mask = 9'd1 << span_bit;
assign low_mask = span_mask - 9'd1;

always_comb begin
    if (single_lane)
        first_position = insert_zero({1'b0, count[7:0]}, span_bit);
    else if (span_bit == 4'd7)
        first_position = insert_zero(insert_zero({2'b00, count[6:0]}, 4'd0), 4'd7);
    else if (span_bit == 4'd8)
        first_position = insert_zero({2'b00, count[6:0]}, 4'd7);
    else
        first_position = insert_zero(insert_zero({2'b00, count[6:0]}, span_bit), 4'd7);
end

assign partner_position = first_position | split_mask;
assign twiddle_wide = (first_position & low_mask) << (4'd8 - span_bit);
assign partner_twiddle_wide = (partner_position & low_mask) << (4'd8 - span_bit);

// Issue decisions
logic idle_start;
logic frame_issue;
logic forward_issue;
logic pass_start;
logic pass_issue;
logic inverse_issue;
logic tail_spawn;
logic drain_issue;
logic stage_done;
logic frame_set;
logic [8:0] pass_partner;

assign idle_start = step == STEP_IDLE && job_available && (LANES == 2 || lane0_free);
assign frame_issue = step == STEP_FRAME || idle_start;
assign forward_issue = step == STEP_FORWARD && lane0_free;
assign pass_start = gap == 3'd0 && lane0_free && out_ready && (round == 2'd2 || (context_complete && !tail_owed));
assign pass_issue = step == STEP_PASS && (count == 9'd0 ? pass_start : out_ready);
assign inverse_issue = step == STEP_INVERSE && (lane1_alone || lane0_free);
assign tail_spawn = tail_complete && (step == STEP_TAIL || (inverse_issue && round == 2'd1 && stage == 4'd7 && stage_done));
assign drain_issue = drain_busy && out_ready;
assign stage_done = count[7:0] == (single_lane ? 8'd255 : STAGE_LAST);
assign pass_partner = 9'd0 - count;

// F0 starts in the cycle that takes the job, before job_set has turned
assign frame_set = idle_start ? !job_set : job_set;

// Lane 0 issue
always_comb begin
    lane0_valid = 1'b0;
    lane0_inverse = 1'b0;
    lane0_frame = 1'b0;
    lane0_write = 1'b0;
    lane0_pass = 1'b0;
    lane0_drain = 1'b0;
    lane0_set = job_set;
    lane0_first = first_position;
    lane0_second = first_position | span_mask;
    lane0_second_read = 1'b1;
    lane0_twiddle = twiddle_wide[7:0];
    lane0_round = round;
    lane0_sample = drain_count;

    if (drain_issue) begin
        lane0_valid = 1'b1;
        lane0_inverse = 1'b1;
        lane0_drain = 1'b1;
        lane0_set = drain_set;
        lane0_first = {reverse_bits(drain_count), 1'b0};
        lane0_second = {reverse_bits(drain_count), 1'b1};
        lane0_twiddle = 8'd0;
        lane0_round = drain_round;
    end else if (pass_issue) begin
        lane0_valid = 1'b1;
        lane0_pass = 1'b1;
        lane0_first = count;
        lane0_second = pass_partner;
        lane0_second_read = count[7:0] != 8'd0;
    end else if (frame_issue && FRAME_LANE == 0) begin
        lane0_valid = 1'b1;
        lane0_frame = 1'b1;
        lane0_write = 1'b1;
        lane0_set = frame_set;
        lane0_first = {count[7:0], 1'b0};
        lane0_second = {count[7:0], 1'b1};
        lane0_twiddle = 8'd0;
    end else if (forward_issue || (inverse_issue && !lane1_alone)) begin
        lane0_valid = 1'b1;
        lane0_inverse = stage_inverse;
        lane0_write = 1'b1;
        lane0_set = stage_inverse && round != 2'd3 ? !job_set : job_set;
    end
end

// Lane 1 issue
always_comb begin
    lane1_valid = 1'b0;
    lane1_inverse = stage_inverse;
    lane1_frame = 1'b0;
    lane1_set = stage_inverse && round != 2'd3 ? !job_set : job_set;
    lane1_first = single_lane ? first_position : partner_position;
    lane1_second = (single_lane ? first_position : partner_position) | span_mask;
    lane1_twiddle = single_lane ? twiddle_wide[7:0] : partner_twiddle_wide[7:0];

    if (LANES == 2) begin
        if (frame_issue) begin
            lane1_valid = 1'b1;
            lane1_inverse = 1'b0;
            lane1_frame = 1'b1;
            lane1_set = frame_set;
            lane1_first = {count[7:0], 1'b0};
            lane1_second = {count[7:0], 1'b1};
            lane1_twiddle = 8'd0;
        end else if ((forward_issue && !single_lane) || (inverse_issue && (lane1_alone || !single_lane))) begin
            lane1_valid = 1'b1;
        end
    end
end

// Memory reads outside the engine
always_comb begin
    frame_read = frame_issue;
    frame_address = reverse_bits(count[7:0]);
    context_read = pass_issue && round == 2'd1 && !count[8];
    context_address = count[7:0];
end

// Job thread
logic spectrum_last;

assign spectrum_last = spectrum_valid && spectrum_bin == 9'd256 && spectrum_second == (round == 2'd2);

always_ff @(posedge clk) begin
    if (reset) begin
        step <= STEP_IDLE;
        stage <= 4'd0;
        count <= 9'd0;
        round <= 2'd1;
        gap <= 3'd0;
        job_set <= 1'b1;
        pair <= 8'd0;
    end else begin
        if (gap != 3'd0)
            gap <= gap - 3'd1;

        case (step)
            STEP_IDLE: begin
                if (idle_start) begin
                    step <= STEP_FRAME;
                    count <= 9'd1;
                    job_set <= !job_set;
                    pair <= job_pair;
                    round <= 2'd1;
                end
            end

            STEP_FRAME: begin
                count <= count + 9'd1;
                if (count[7:0] == 8'd255) begin
                    step <= STEP_FORWARD;
                    stage <= 4'd1;
                    count <= 9'd0;
                end
            end

            STEP_FORWARD: begin
                if (forward_issue) begin
                    count <= count + 9'd1;
                    if (stage_done) begin
                        count <= 9'd0;
                        stage <= stage + 4'd1;
                        if (stage == 4'd8) begin
                            step <= STEP_PASS;
                            round <= 2'd1;
                            gap <= PASS_GAP;
                        end
                    end
                end
            end

            STEP_PASS: begin
                if (pass_issue) begin
                    count <= count + 9'd1;
                    if (count == 9'd256)
                        step <= STEP_SETTLE;
                end
            end

            STEP_SETTLE: begin
                if (spectrum_last) begin
                    step <= STEP_INVERSE;
                    stage <= 4'd0;
                    count <= 9'd0;
                end
            end

            STEP_INVERSE: begin
                if (inverse_issue) begin
                    count <= count + 9'd1;
                    if (stage_done) begin
                        count <= 9'd0;
                        stage <= stage + 4'd1;
                        if (stage == 4'd7) begin
                            stage <= 4'd0;
                            if (round == 2'd1) begin
                                step <= tail_complete ? STEP_PASS : STEP_TAIL;
                                round <= tail_complete ? 2'd2 : 2'd1;
                            end else if (round == 2'd2)
                                round <= 2'd3;
                            else
                                step <= STEP_IDLE;
                        end
                    end
                end
            end

            STEP_TAIL: begin
                if (tail_spawn) begin
                    step <= STEP_PASS;
                    round <= 2'd2;
                    count <= 9'd0;
                end
            end

            default: step <= STEP_IDLE;
        endcase
    end
end

// Drain thread
logic drain_spawn;

assign drain_spawn = tail_spawn || (inverse_issue && stage == 4'd7 && stage_done && round != 2'd1);

always_ff @(posedge clk) begin
    if (reset) begin
        drain_busy <= 1'b0;
        drain_set <= 1'b0;
        drain_round <= 2'd1;
        drain_count <= 8'd0;
    end else if (drain_spawn) begin
        drain_busy <= 1'b1;
        drain_set <= round == 2'd3 ? job_set : !job_set;
        drain_round <= tail_spawn ? 2'd1 : round;
        drain_count <= 8'd0;
    end else if (drain_issue) begin
        drain_count <= drain_count + 8'd1;
        if (drain_count == 8'd255)
            drain_busy <= 1'b0;
    end
end

// Tail readout
always_ff @(posedge clk) begin
    if (reset) begin
        tail_owed <= 1'b0;
        readout_ready <= 1'b0;
        readout_start <= 1'b0;
    end else begin
        readout_start <= readout_ready && report_space;
        if (readout_ready && report_space)
            readout_ready <= 1'b0;
        else if (drain_finished)
            readout_ready <= 1'b1;
        if (drain_spawn && round == 2'd3)
            tail_owed <= 1'b1;
        else if (readout_done)
            tail_owed <= 1'b0;
    end
end

// Handshake pulses
logic frame_last;
logic context_last;

always_ff @(posedge clk) begin
    if (reset) begin
        job_take <= 1'b0;
        engine_started <= 1'b0;
        frame_last <= 1'b0;
        frame_release <= 1'b0;
        context_last <= 1'b0;
        context_release <= 1'b0;
        header_valid <= 1'b0;
    end else begin
        job_take <= idle_start;
        engine_started <= idle_start;
        frame_last <= frame_issue && count[7:0] == 8'd255;
        frame_release <= frame_last;
        context_last <= context_read && count[7:0] == 8'd255;
        context_release <= context_last;
        header_valid <= pass_issue && round == 2'd1 && count == 9'd0;
    end
end

endmodule
