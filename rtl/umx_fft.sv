// Transform engine of the upmixer: sequencer, butterfly lanes and eight register-file banks.
// The banks form two sets of four that swap roles every job. Each lane reads two
// positions a cycle through a read slot and writes its two results six cycles later
// through a write slot, and the bank map keeps every cycle's reads, and every cycle's
// writes, in different banks. The passes use the read slot of lane 0 and the write slots.
module umx_fft #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         job_available,
    input  logic [7:0]   job_pair,
    input  logic         context_complete,
    input  logic         tail_complete,
    input  logic [63:0]  frame_data_low,
    input  logic [63:0]  frame_data_high,
    output logic         job_take,
    output logic         frame_read,
    output logic [7:0]   frame_address,
    output logic         frame_release,
    output logic         context_read,
    output logic [7:0]   context_address,
    output logic         context_release,

    output logic         pass_valid,
    output logic         pass_second,
    output logic [8:0]   pass_bin,
    output logic [63:0]  pass_front,
    output logic [63:0]  pass_back,

    input  logic         spectrum_valid,
    input  logic         spectrum_second,
    input  logic [8:0]   spectrum_bin,
    input  logic [63:0]  spectrum_front,
    input  logic [63:0]  spectrum_back,
    input  logic [63:0]  center_front,
    input  logic [63:0]  center_back,

    output logic         drain_valid,
    output logic [1:0]   drain_transform,
    output logic [7:0]   drain_sample,
    output logic [63:0]  drain_first,
    output logic [63:0]  drain_second,
    output logic         readout_start,
    input  logic         readout_done,

    output logic         beat_valid,
    output logic         beat_last,
    output logic [7:0]   beat_job,
    output logic [127:0] beat_data,
    input  logic [5:0]   out_space,

    output logic         engine_started,
    input  logic         report_space
);

typedef struct packed {
    logic       write;
    logic       drain;
    logic       pass;
    logic       set;
    logic [1:0] first_bank;
    logic [6:0] first_address;
    logic [1:0] second_bank;
    logic [6:0] second_address;
    logic       second_used;
    logic [1:0] round;
    logic [8:0] index;
} lane_tag_t;

// Sequencer
logic       header_valid;
logic [7:0] header_pair;
logic       work_set;
logic       drain_finished;
logic       issue_frame_read;
logic [7:0] issue_frame_address;
logic       issue_context_read;
logic [7:0] issue_context_address;
logic       issue_valid [2];
logic       issue_inverse [2];
logic       issue_frame [2];
logic       issue_write [2];
logic       issue_pass;
logic       issue_drain;
logic       issue_set [2];
logic [8:0] issue_first [2];
logic [8:0] issue_second [2];
logic       issue_second_read [2];
logic [7:0] issue_twiddle [2];
logic [1:0] issue_round;
logic [7:0] issue_sample;

umx_fft_sequencer #(
    .LANES (LANES)
) u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .job_available    (job_available),
    .job_pair         (job_pair),
    .context_complete (context_complete),
    .tail_complete    (tail_complete),
    .out_space        (out_space),
    .report_space     (report_space),
    .readout_done     (readout_done),
    .spectrum_valid   (spectrum_valid),
    .spectrum_second  (spectrum_second),
    .spectrum_bin     (spectrum_bin),
    .drain_finished   (drain_finished),
    .job_take         (job_take),
    .engine_started   (engine_started),
    .frame_release    (frame_release),
    .context_release  (context_release),
    .readout_start    (readout_start),
    .header_valid     (header_valid),
    .header_pair      (header_pair),
    .work_set         (work_set),
    .frame_read       (issue_frame_read),
    .frame_address    (issue_frame_address),
    .context_read     (issue_context_read),
    .context_address  (issue_context_address),
    .lane0_valid      (issue_valid[0]),
    .lane0_inverse    (issue_inverse[0]),
    .lane0_frame      (issue_frame[0]),
    .lane0_write      (issue_write[0]),
    .lane0_pass       (issue_pass),
    .lane0_drain      (issue_drain),
    .lane0_set        (issue_set[0]),
    .lane0_first      (issue_first[0]),
    .lane0_second     (issue_second[0]),
    .lane0_second_read       (issue_second_read[0]),
    .lane0_twiddle    (issue_twiddle[0]),
    .lane0_round      (issue_round),
    .lane0_sample     (issue_sample),
    .lane1_valid      (issue_valid[1]),
    .lane1_inverse    (issue_inverse[1]),
    .lane1_frame      (issue_frame[1]),
    .lane1_set        (issue_set[1]),
    .lane1_first      (issue_first[1]),
    .lane1_second     (issue_second[1]),
    .lane1_twiddle    (issue_twiddle[1])
);

assign issue_write[1] = 1'b1;
assign issue_second_read[1] = 1'b1;

// Frame and context requests
always_ff @(posedge clk) begin
    if (reset) begin
        frame_read <= 1'b0;
        context_read <= 1'b0;
    end else begin
        frame_read <= issue_frame_read;
        context_read <= issue_context_read;
    end
end

always_ff @(posedge clk) begin
    frame_address <= issue_frame_address;
    context_address <= issue_context_address;
end

// Issue tags
lane_tag_t issue_tag [2];
logic [1:0] issue_first_bank [2];
logic [6:0] issue_first_address [2];
logic [1:0] issue_second_bank [2];
logic [6:0] issue_second_address [2];

for (genvar j = 0; j < 2; j++) begin : g_issue_map
    umx_fft_bank_map u_first (
        .position (issue_first[j]),
        .bank     (issue_first_bank[j]),
        .address  (issue_first_address[j])
    );

    umx_fft_bank_map u_second (
        .position (issue_second[j]),
        .bank     (issue_second_bank[j]),
        .address  (issue_second_address[j])
    );

    always_comb begin
        issue_tag[j].write = issue_write[j];
        issue_tag[j].drain = j == 0 ? issue_drain : 1'b0;
        issue_tag[j].pass = j == 0 ? issue_pass : 1'b0;
        issue_tag[j].set = issue_set[j];
        issue_tag[j].first_bank = issue_first_bank[j];
        issue_tag[j].first_address = issue_first_address[j];
        issue_tag[j].second_bank = issue_second_bank[j];
        issue_tag[j].second_address = issue_second_address[j];
        issue_tag[j].second_used = issue_second_read[j];
        issue_tag[j].round = issue_round;
        issue_tag[j].index = j != 0 ? 9'd0 : issue_drain ? {1'b0, issue_sample} : issue_first[0];
    end
end

// Request stage and read selects, one bit a source: lane 0 first, lane 0 second,
// lane 1 first, lane 1 second
logic       request_valid [2];
logic       request_inverse [2];
logic       request_frame [2];
logic [7:0] request_twiddle [2];
lane_tag_t  request_tag [2];
logic [3:0] read_select [8];
logic [3:0] read_claim [8];

always_comb begin
    for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 2; j++) begin
            read_claim[b][2 * j] = issue_valid[j] && !issue_frame[j] && issue_set[j] == b[2] && issue_first_bank[j] == b[1:0];
            read_claim[b][2 * j + 1] = issue_valid[j] && !issue_frame[j] && issue_second_read[j] && issue_set[j] == b[2] && issue_second_bank[j] == b[1:0];
        end
        if (LANES == 1)
            read_claim[b][3:2] = 2'b00;
    end
end

always_ff @(posedge clk) begin
    if (reset) begin
        for (int j = 0; j < 2; j++)
            request_valid[j] <= 1'b0;
        for (int b = 0; b < 8; b++)
            read_select[b] <= 4'd0;
    end else begin
        for (int j = 0; j < 2; j++)
            request_valid[j] <= issue_valid[j] && (j < LANES);
        for (int b = 0; b < 8; b++)
            read_select[b] <= read_claim[b];
    end
end

always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
        request_inverse[j] <= issue_inverse[j];
        request_frame[j] <= issue_frame[j];
        request_twiddle[j] <= issue_twiddle[j];
        request_tag[j] <= issue_tag[j];
    end
end

// Tag pipeline to the write slots
logic      return_valid [2];
logic      operand_valid [2];
logic      difference_valid [2];
logic      multiply_valid [2];
logic      product_valid [2];
lane_tag_t return_tag [2];
lane_tag_t operand_tag [2];
lane_tag_t difference_tag [2];
lane_tag_t multiply_tag [2];
lane_tag_t product_tag [2];

always_ff @(posedge clk) begin
    if (reset) begin
        for (int j = 0; j < 2; j++) begin
            return_valid[j] <= 1'b0;
            operand_valid[j] <= 1'b0;
            difference_valid[j] <= 1'b0;
            multiply_valid[j] <= 1'b0;
            product_valid[j] <= 1'b0;
        end
    end else begin
        for (int j = 0; j < 2; j++) begin
            return_valid[j] <= request_valid[j];
            operand_valid[j] <= return_valid[j];
            difference_valid[j] <= operand_valid[j] && !operand_tag[j].pass;
            multiply_valid[j] <= difference_valid[j];
            product_valid[j] <= multiply_valid[j];
        end
    end
end

always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
        return_tag[j] <= request_tag[j];
        operand_tag[j] <= return_tag[j];
        difference_tag[j] <= operand_tag[j];
        multiply_tag[j] <= difference_tag[j];
        product_tag[j] <= multiply_tag[j];
    end
end

// Banks, set 0 then set 1
logic        bank_read_enable [8];
logic [6:0]  bank_read_address [8];
logic [63:0] bank_read_data [8];
logic        bank_write_enable [8];
logic [6:0]  bank_write_address [8];
logic [63:0] bank_write_data [8];

umx_rf128x64 u_ws0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
);

umx_rf128x64 u_ws1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
);

umx_rf128x64 u_ws2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
);

umx_rf128x64 u_ws3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3])
);

umx_rf128x64 u_ss0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[4]),
    .write_data    (bank_write_data[4])
);

umx_rf128x64 u_ss1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[5]),
    .write_data    (bank_write_data[5])
);

umx_rf128x64 u_ss2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[6]),
    .write_data    (bank_write_data[6])
);

umx_rf128x64 u_ss3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[7]),
    .write_data    (bank_write_data[7])
);

// Read port multiplexers
always_comb begin
    for (int b = 0; b < 8; b++) begin
        bank_read_enable[b] = |read_select[b];
        bank_read_address[b] = 7'd0;
        for (int j = 0; j < 2; j++) begin
            if (read_select[b][2 * j])
                bank_read_address[b] = bank_read_address[b] | request_tag[j].first_address;
            if (read_select[b][2 * j + 1])
                bank_read_address[b] = bank_read_address[b] | request_tag[j].second_address;
        end
    end
end

// Read data multiplexers into the lanes
logic [63:0] lane_bank_first [2];
logic [63:0] lane_bank_second [2];

always_comb begin
    for (int j = 0; j < 2; j++) begin
        lane_bank_first[j] = bank_read_data[{return_tag[j].set, return_tag[j].first_bank}];
        lane_bank_second[j] = bank_read_data[{return_tag[j].set, return_tag[j].second_bank}];
    end
end

// Lanes
logic [63:0] lane_operand_first [2];
logic [63:0] lane_operand_second [2];
logic [63:0] lane_result_first [2];
logic [63:0] lane_result_second [2];

for (genvar j = 0; j < 2; j++) begin : g_lane
    if (j < LANES) begin : g_present
        umx_fft_lane u_lane (
            .clk             (clk),
            .reset           (reset),
            .scan_en         (scan_en),
            .request_valid   (request_valid[j]),
            .request_inverse (request_inverse[j]),
            .request_frame   (request_frame[j]),
            .request_twiddle (request_twiddle[j]),
            .bank_first      (lane_bank_first[j]),
            .bank_second     (lane_bank_second[j]),
            .frame_first     (frame_data_low),
            .frame_second    (frame_data_high),
            .operand_first   (lane_operand_first[j]),
            .operand_second  (lane_operand_second[j]),
            .result_first    (lane_result_first[j]),
            .result_second   (lane_result_second[j])
        );
    end else begin : g_absent
        assign lane_operand_first[j] = 64'd0;
        assign lane_operand_second[j] = 64'd0;
        assign lane_result_first[j] = 64'd0;
        assign lane_result_second[j] = 64'd0;
    end
end

// Pass stream
assign pass_valid = operand_valid[0] && operand_tag[0].pass;
assign pass_second = operand_tag[0].round == 2'd2;
assign pass_bin = operand_tag[0].index;
assign pass_front = lane_operand_first[0];
assign pass_back = lane_operand_second[0];

// Spectrum write positions
logic [8:0] spectrum_partner;
logic [1:0] spectrum_front_bank;
logic [6:0] spectrum_front_address;
logic [1:0] spectrum_back_bank;
logic [6:0] spectrum_back_address;
logic       spectrum_pair;

assign spectrum_partner = 9'd0 - spectrum_bin;
assign spectrum_pair = spectrum_bin[7:0] != 8'd0;

umx_fft_bank_map u_spectrum_front_map (
    .position (spectrum_bin),
    .bank     (spectrum_front_bank),
    .address  (spectrum_front_address)
);

umx_fft_bank_map u_spectrum_back_map (
    .position (spectrum_partner),
    .bank     (spectrum_back_bank),
    .address  (spectrum_back_address)
);

// Write slot loads. Slot 0 takes lane 0 or the steering's spectrum for I1 and I2,
// slot 1 takes lane 1 or the center spectrum for I3.
logic        load_lane [2];
logic        load_spectrum [2];
logic        next_first [2];
logic        next_second [2];
logic        next_set [2];
logic [1:0]  next_first_bank [2];
logic [6:0]  next_first_address [2];
logic [1:0]  next_second_bank [2];
logic [6:0]  next_second_address [2];
logic [63:0] next_first_data [2];
logic [63:0] next_second_data [2];

always_comb begin
    for (int j = 0; j < 2; j++) begin
        load_lane[j] = product_valid[j];
        load_spectrum[j] = spectrum_valid && (j == 0 || spectrum_second);
        if (load_lane[j]) begin
            next_first[j] = product_tag[j].write;
            next_second[j] = product_tag[j].write;
            next_set[j] = product_tag[j].set;
            next_first_bank[j] = product_tag[j].first_bank;
            next_first_address[j] = product_tag[j].first_address;
            next_second_bank[j] = product_tag[j].second_bank;
            next_second_address[j] = product_tag[j].second_address;
            next_first_data[j] = lane_result_first[j];
            next_second_data[j] = lane_result_second[j];
        end else begin
            next_first[j] = load_spectrum[j];
            next_second[j] = load_spectrum[j] && spectrum_pair;
            next_set[j] = j == 0 ? !work_set : work_set;
            next_first_bank[j] = spectrum_front_bank;
            next_first_address[j] = spectrum_front_address;
            next_second_bank[j] = spectrum_back_bank;
            next_second_address[j] = spectrum_back_address;
            next_first_data[j] = j == 0 ? spectrum_front : center_front;
            next_second_data[j] = j == 0 ? spectrum_back : center_back;
        end
    end
end

// Write slots and write selects
logic [6:0]  slot_first_address [2];
logic [6:0]  slot_second_address [2];
logic [63:0] slot_first_data [2];
logic [63:0] slot_second_data [2];
logic        slot_drain;
logic [1:0]  slot_round;
logic [7:0]  slot_sample;
logic [3:0]  write_select [8];
logic [3:0]  write_claim [8];

always_comb begin
    for (int b = 0; b < 8; b++) begin
        for (int j = 0; j < 2; j++) begin
            write_claim[b][2 * j] = next_first[j] && next_set[j] == b[2] && next_first_bank[j] == b[1:0];
            write_claim[b][2 * j + 1] = next_second[j] && next_set[j] == b[2] && next_second_bank[j] == b[1:0];
        end
    end
end

always_ff @(posedge clk) begin
    if (reset) begin
        for (int b = 0; b < 8; b++)
            write_select[b] <= 4'd0;
        slot_drain <= 1'b0;
    end else begin
        for (int b = 0; b < 8; b++)
            write_select[b] <= write_claim[b];
        slot_drain <= product_valid[0] && product_tag[0].drain;
    end
end

always_ff @(posedge clk) begin
    slot_round <= product_tag[0].round;
    slot_sample <= product_tag[0].index[7:0];
    for (int j = 0; j < 2; j++) begin
        slot_first_address[j] <= next_first_address[j];
        slot_second_address[j] <= next_second_address[j];
    end
end

// Slot data clocks
logic slot_clock [2];

for (genvar j = 0; j < 2; j++) begin : g_slot
    logic        slot_load;
    logic [63:0] first_data;
    logic [63:0] second_data;

    assign slot_load = load_lane[j] || load_spectrum[j];
    assign slot_first_data[j] = first_data;
    assign slot_second_data[j] = second_data;

    umx_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clock (slot_clock[j])
    );

    always_ff @(posedge slot_clock[j]) begin
        first_data <= next_first_data[j];
        second_data <= next_second_data[j];
    end
end

// Write port multiplexers
always_comb begin
    for (int b = 0; b < 8; b++) begin
        bank_write_enable[b] = |write_select[b];
        bank_write_address[b] = 7'd0;
        bank_write_data[b] = 64'd0;
        for (int j = 0; j < 2; j++) begin
            if (write_select[b][2 * j]) begin
                bank_write_address[b] = bank_write_address[b] | slot_first_address[j];
                bank_write_data[b] = bank_write_data[b] | slot_first_data[j];
            end
            if (write_select[b][2 * j + 1]) begin
                bank_write_address[b] = bank_write_address[b] | slot_second_address[j];
                bank_write_data[b] = bank_write_data[b] | slot_second_data[j];
            end
        end
    end
end

// Drain stream
assign drain_valid = slot_drain;
assign drain_transform = slot_round;
assign drain_sample = slot_sample;
assign drain_first = slot_first_data[0];
assign drain_second = slot_second_data[0];
assign drain_finished = slot_drain && slot_round == 2'd3 && slot_sample == 8'd255;

// Job header beat
assign beat_valid = header_valid;
assign beat_last = 1'b0;
assign beat_job = header_valid ? header_pair : 8'd0;
assign beat_data = header_valid ? {4'd1, 116'd0, header_pair} : 128'd0;

`ifndef SYNTHESIS
// Port checks
always_ff @(posedge clk) begin
    if (!reset) begin
        for (int b = 0; b < 8; b++) begin
            assert ($onehot0(read_select[b]))
                else $error("bank %0d sees two reads in one cycle", b);
            assert ($onehot0(write_select[b]))
                else $error("bank %0d sees two writes in one cycle", b);
        end
        for (int j = 0; j < 2; j++)
            assert (!(load_lane[j] && load_spectrum[j]))
                else $error("write slot %0d loaded by a lane and a pass in one cycle", j);
    end
end
`endif

endmodule
