// Overlap-add unit
//
// Each drain butterfly brings y[n] and y[n+256] of one inverse transform. The
// first adds to the old tail value and leaves as audio, the second replaces
// that tail value. Tail words are read as the drain first touches them and
// written back once their last value of the transform is in, reads taking the
// single port ahead of the one write that may wait. After the last transform
// the tail memory is read out as the tail beats of the result.
module umx_ola (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         drain_valid,
    input  logic [1:0]   drain_transform,
    input  logic [7:0]   drain_sample,
    input  logic [63:0]  drain_first,
    input  logic [63:0]  drain_second,

    input  logic         readout_start,
    output logic         readout_done,

    input  logic         tail_write,
    input  logic [7:0]   tail_address,
    input  logic [127:0] tail_data,
    output logic         tail_free,

    input  logic [5:0]   out_space,
    output logic         beat_valid,
    output logic         beat_last,
    output logic         beat_job,
    output logic [127:0] beat_data
);

// Eight free entries cover the reads in flight and the space count's own delay.
localparam logic [5:0] READOUT_SPACE = 6'd8;

function automatic logic [23:0] slot_value(input logic [119:0] word, input logic [2:0] slot);
    case (slot)
        3'd0: slot_value = word[23:0];
        3'd1: slot_value = word[47:24];
        3'd2: slot_value = word[71:48];
        3'd3: slot_value = word[95:72];
        default: slot_value = word[119:96];
    endcase
endfunction

function automatic logic [119:0] slot_replace(input logic [119:0] word, input logic [2:0] slot, input logic [23:0] value);
    slot_replace = word;
    case (slot)
        3'd0: slot_replace[23:0] = value;
        3'd1: slot_replace[47:24] = value;
        3'd2: slot_replace[71:48] = value;
        3'd3: slot_replace[95:72] = value;
        default: slot_replace[119:96] = value;
    endcase
endfunction

function automatic logic [23:0] saturate(input logic signed [35:0] value);
    if (value > 36'sd8388607)
        saturate = 24'h7fffff;
    else if (value < -36'sd8388608)
        saturate = 24'h800000;
    else
        saturate = value[23:0];
endfunction

// A channel value beyond 25 bits saturates whatever tail value it meets,
// so it is clamped there a few stages ahead of the add.
function automatic logic signed [24:0] clamp_channel(input logic signed [31:0] value);
    if (value > 32'sd2097151)
        clamp_channel = 25'sh0ffffff;
    else if (value < -32'sd2097152)
        clamp_channel = {1'b1, 24'd0};
    else
        clamp_channel = {value[21:0], 3'd0};
endfunction

function automatic logic [2:0] slot_step(input logic [2:0] slot, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    slot_step = sum >= 4'd5 ? 3'(sum - 4'd5) : sum[2:0];
endfunction

// Drain clock
logic drain_clock;
logic drain_enable;
logic [5:0] stage_valid;

assign drain_enable = drain_valid | (|stage_valid);

umx_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (drain_clock)
);

// Port requests
logic       read_active;
logic [7:0] read_address;

// Drain input
logic [1:0]  input_transform;
logic [7:0]  input_sample;
logic [63:0] input_first;
logic [63:0] input_second;

always_ff @(posedge drain_clock) begin
    input_transform <= drain_transform;
    input_sample <= drain_sample;
    input_first <= drain_first;
    input_second <= drain_second;
end

// Value position
// The word and slot of a value are counted from the transform's first sample,
// so the drain must bring every sample of a transform in increasing order.
logic [7:0] word_pointer;
logic [2:0] slot_pointer;
logic [7:0] first_word;
logic [2:0] first_slot;
logic [7:0] base_word;
logic [2:0] base_slot;
logic [2:0] second_slot;
logic       two_values;
logic       begin_first;
logic       straddle;
logic       last_sample;
logic       finish;
logic       read_request;
logic [7:0] read_word;
logic [2:0] value_step;
logic       slot_wrap;

always_comb begin
    case (input_transform)
        2'd1: begin
            base_word = 8'd0;
            base_slot = 3'd0;
        end
        2'd2: begin
            base_word = 8'd102;
            base_slot = 3'd2;
        end
        default: begin
            base_word = 8'd204;
            base_slot = 3'd4;
        end
    endcase
end

assign value_step = two_values ? 3'd2 : 3'd1;
assign slot_wrap = {1'b0, first_slot} + {1'b0, value_step} >= 4'd5;
assign last_sample = input_sample == 8'd255;
assign two_values = input_transform != 2'd3;
assign first_word = input_sample == 8'd0 ? base_word : word_pointer;
assign first_slot = input_sample == 8'd0 ? base_slot : slot_pointer;
assign second_slot = slot_step(first_slot, 3'd1);
assign begin_first = first_slot == 3'd0 || input_sample == 8'd0;
assign straddle = two_values && first_slot == 3'd4;
assign read_request = stage_valid[0] & (begin_first | straddle);
assign read_word = straddle ? first_word + 8'd1 : first_word;

always_comb begin
    if (straddle)
        finish = 1'b1;
    else if (two_values)
        finish = second_slot == 3'd4 || last_sample;
    else
        finish = first_slot == 3'd4 || last_sample;
end

always_ff @(posedge clk) begin
    if (reset) begin
        word_pointer <= '0;
        slot_pointer <= '0;
    end else if (stage_valid[0]) begin
        word_pointer <= first_word + 8'(slot_wrap);
        slot_pointer <= slot_step(first_slot, value_step);
    end
end

// Stage valid flags
always_ff @(posedge clk) begin
    if (reset)
        stage_valid <= '0;
    else
        stage_valid <= {stage_valid[4:0], drain_valid};
end

// Stage delays
logic        [2:0]  slot_a [1:5];
logic        [2:0]  slot_b [1:5];
logic               two [1:5];
logic               begin_a [1:3];
logic               boundary [1:3];
logic               finish_word [1:3];
logic        [7:0]  finish_address [1:3];
logic signed [24:0] first_a [1:4];
logic signed [24:0] first_b [1:4];
logic        [23:0] tail_a [1:3];
logic        [23:0] tail_b [1:3];

always_ff @(posedge drain_clock) begin
    slot_a[1] <= first_slot;
    slot_b[1] <= second_slot;
    two[1] <= two_values;
    begin_a[1] <= begin_first;
    boundary[1] <= straddle;
    finish_word[1] <= finish;
    finish_address[1] <= first_word;
    first_a[1] <= clamp_channel(input_first[31:0]);
    first_b[1] <= clamp_channel(input_first[63:32]);
    tail_a[1] <= saturate(36'(signed'(input_second[31:0])) <<< 3);
    tail_b[1] <= saturate(36'(signed'(input_second[63:32])) <<< 3);

    for (int i = 2; i <= 5; i++) begin
        slot_a[i] <= slot_a[i-1];
        slot_b[i] <= slot_b[i-1];
        two[i] <= two[i-1];
    end

    for (int i = 2; i <= 4; i++) begin
        first_a[i] <= first_a[i-1];
        first_b[i] <= first_b[i-1];
    end

    for (int i = 2; i <= 3; i++) begin
        begin_a[i] <= begin_a[i-1];
        boundary[i] <= boundary[i-1];
        finish_word[i] <= finish_word[i-1];
        finish_address[i] <= finish_address[i-1];
        tail_a[i] <= tail_a[i-1];
        tail_b[i] <= tail_b[i-1];
    end
end

// Tail word assembly
logic [127:0] read_data;
logic [119:0] tail_word;
logic [119:0] first_base;
logic [119:0] first_done;
logic [119:0] second_base;
logic [119:0] second_done;
logic [119:0] finished_word;
logic         word_finished;

assign first_base = begin_a[3] ? read_data[119:0] : tail_word;
assign first_done = slot_replace(first_base, slot_a[3], tail_a[3]);
assign second_base = boundary[3] ? read_data[119:0] : first_done;
assign second_done = two[3] ? slot_replace(second_base, slot_b[3], tail_b[3]) : second_base;
assign finished_word = boundary[3] ? first_done : second_done;
assign word_finished = stage_valid[3] & finish_word[3];

logic [23:0] old_a;
logic [23:0] old_b;

always_ff @(posedge drain_clock) begin
    if (stage_valid[3])
        tail_word <= second_done;

    old_a <= slot_value(first_base, slot_a[3]);
    old_b <= slot_value(second_base, slot_b[3]);
end

// Audio values
logic signed [25:0] sum_a;
logic signed [25:0] sum_b;
logic        [23:0] out_a;
logic        [23:0] out_b;

always_ff @(posedge drain_clock) begin
    sum_a <= 26'(first_a[4]) + 26'(signed'(old_a));
    sum_b <= 26'(first_b[4]) + 26'(signed'(old_b));
end

assign out_a = saturate(36'(sum_a));
assign out_b = saturate(36'(sum_b));

// Audio beat assembly
logic [119:0] audio_word;
logic [119:0] audio_first;
logic [119:0] audio_second;
logic         audio_ready;
logic [119:0] audio_beat;

assign audio_first = slot_replace(audio_word, slot_a[5], out_a);
assign audio_second = two[5] ? slot_replace(audio_first, slot_b[5], out_b) : audio_first;
assign audio_ready = stage_valid[5] & (slot_a[5] == 3'd4 || (two[5] && slot_b[5] == 3'd4));
assign audio_beat = slot_a[5] == 3'd4 ? audio_first : audio_second;

always_ff @(posedge drain_clock) begin
    if (stage_valid[5])
        audio_word <= audio_second;
end

// Pending write
logic         pending;
logic [7:0]   pending_address;
logic [119:0] pending_data;
logic         port_write;

assign port_write = pending & !read_active;

always_ff @(posedge clk) begin
    if (reset)
        pending <= 1'b0;
    else
        pending <= tail_write | word_finished | (pending & read_active);
end

always_ff @(posedge clk) begin
    if (tail_write) begin
        pending_address <= tail_address;
        pending_data <= tail_data[119:0];
    end else if (word_finished) begin
        pending_address <= finish_address[3];
        pending_data <= finished_word;
    end
end

// Tail readout
logic       readout_waiting;
logic       readout_running;
logic       readout_issue;
logic [7:0] readout_word;
logic [2:0] readout_stage;
logic [2:0] readout_final;
logic       readout_idle;

assign readout_idle = !drain_valid && !(|stage_valid) && !pending;
assign readout_issue = readout_running && out_space >= READOUT_SPACE;

always_ff @(posedge clk) begin
    if (reset) begin
        readout_waiting <= 1'b0;
        readout_running <= 1'b0;
        readout_word <= '0;
        readout_stage <= '0;
        readout_final <= '0;
    end else begin
        readout_stage <= {readout_stage[1:0], readout_issue};
        readout_final <= {readout_final[1:0], readout_issue && readout_word == 8'd255};

        if (readout_start)
            readout_waiting <= 1'b1;

        if (readout_waiting && readout_idle) begin
            readout_waiting <= 1'b0;
            readout_running <= 1'b1;
            readout_word <= '0;
        end

        if (readout_issue) begin
            readout_word <= readout_word + 8'd1;
            if (readout_word == 8'd255)
                readout_running <= 1'b0;
        end
    end
end

// Read requests
always_ff @(posedge clk) begin
    if (reset)
        read_active <= 1'b0;
    else
        read_active <= read_request | readout_issue;
end

always_ff @(posedge clk) begin
    read_address <= read_request ? read_word : readout_word;
end

// Tail memory
logic         tail_enable;
logic [7:0]   tail_select;

assign tail_enable = read_active | pending;
assign tail_select = read_active ? read_address : pending_address;

umx_ram256x128 u_tail (
    .clk        (clk),
    .enable     (tail_enable),
    .write      (port_write),
    .address    (tail_select),
    .write_data ({8'd0, pending_data}),
    .read_data  (read_data)
);

// Beat bus, zero while idle
always_ff @(posedge clk) begin
    if (reset) begin
        beat_valid <= 1'b0;
        beat_last <= 1'b0;
        beat_job <= 1'b0;
    end else begin
        beat_valid <= audio_ready | readout_stage[2];
        beat_last <= readout_final[2];
        beat_job <= audio_ready | readout_stage[2];
    end
end

always_ff @(posedge clk) begin
    if (audio_ready)
        beat_data <= {8'd0, audio_beat};
        else if (readout_stage[2])
        beat_data <= {8'd0, read_data[119:0]};
        else
        beat_data <= '0;
end

// Readout end and tail hand-over
always_ff @(posedge clk) begin
    if (reset) begin
        readout_done <= 1'b0;
        tail_free <= 1'b1;
    end else begin
        readout_done <= beat_last;
        if (beat_last)
            tail_free <= 1'b1;
        else if (stage_valid[0] && input_transform == 2'd1)
            tail_free <= 1'b0;
    end
end

endmodule
