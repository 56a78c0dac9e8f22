// Configuration registers. Words from configuration writes land in the
// registers or, below address 0x100, in the window memory of the ingest. A
// configuration read is answered on the beat bus with a type 3 header and one
// beat a word, through a four-stage pipeline that waits for the window
// memory's read data and issues only while the output FIFO has room for every
// beat in flight.
module umx_config #(
    parameter logic [3:0] REVISION = 4'hA,
    parameter int         LANES    = 2
) (
    input  logic         clk,
    input  logic         reset,

    input  logic         config_write,
    input  logic         config_read,
    input  logic [15:0]  config_address,
    input  logic [31:0]  config_data,
    input  logic [15:0]  config_count,
    input  logic         message_error,

    output logic         window_write,
    output logic         window_read,
    output logic [7:0]   window_address,
    output logic [31:0]  window_data,
    input  logic [31:0]  window_read_data,

    input  logic [5:0]   out_space,
    output logic         beat_valid,
    output logic         beat_last,
    output logic         beat_job,
    output logic [127:0] beat_data,
    output logic         config_busy,

    output logic [3:0]   hop_shift,
    output logic [2:0]   bin_shift,
    output logic [31:0]  seeds,
    output logic [959:0] pan_curve,
    output logic [319:0] coherence_curve,
    output logic [31:0]  transient_ratio,
    output logic [3:0]   attack_shift,
    output logic [9:0]   surround_floor
);

localparam logic [15:0] ADDRESS_CAPABILITY = 16'h0100;
localparam logic [15:0] ADDRESS_ERRORS     = 16'h0101;
localparam logic [15:0] ADDRESS_HOP_SHIFT  = 16'h0102;
localparam logic [15:0] ADDRESS_BIN_SHIFT  = 16'h0103;
localparam logic [15:0] ADDRESS_SEEDS      = 16'h0104;
localparam logic [15:0] ADDRESS_RATIO      = 16'h0105;
localparam logic [15:0] ADDRESS_ATTACK     = 16'h0106;
localparam logic [15:0] ADDRESS_FLOOR      = 16'h0107;

localparam logic [3:0]  MESSAGE_READ = 4'd3;

// Curve reset values
function automatic logic [959:0] pan_reset();
    logic [959:0] curve;
    int           left;
    int           right;
    int           center;
    int           distance;
    for (int i = 0; i < 32; i++) begin
        left     = (64 * i > 1023) ? 1023 : 64 * i;
        right    = (64 * (31 - i) > 1023) ? 1023 : 64 * (31 - i);
        distance = (i > 16) ? i - 16 : 16 - i;
        center   = (1023 - 128 * distance < 0) ? 0 : 1023 - 128 * distance;
        curve[30*i +: 30] = {10'(right), 10'(left), 10'(center)};
    end
    return curve;
endfunction

function automatic logic [319:0] coherence_reset();
    logic [319:0] curve;
    for (int c = 0; c < 16; c++)
        curve[20*c +: 20] = {10'(48 * c), 10'(1023 - 48 * c)};
    return curve;
endfunction

// Register writes
logic write_register;

assign write_register = config_write & (config_address[15:8] != 8'd0);

always_ff @(posedge clk) begin
    if (reset) begin
        hop_shift       <= 4'd2;
        bin_shift       <= 3'd2;
        seeds           <= 32'hA75B1135;
        pan_curve       <= pan_reset();
        coherence_curve <= coherence_reset();
    end else if (write_register) begin
        if (config_address == ADDRESS_HOP_SHIFT)
            hop_shift <= config_data[3:0];
        if (config_address == ADDRESS_BIN_SHIFT)
            bin_shift <= config_data[2:0];
        if (config_address == ADDRESS_SEEDS)
            seeds <= config_data;
        for (int i = 0; i < 32; i++) begin
            if (config_address == 16'h0120 + 16'(i))
                pan_curve[30*i +: 30] <= config_data[29:0];
        end
        for (int c = 0; c < 16; c++) begin
            if (config_address == 16'h0140 + 16'(c))
                coherence_curve[20*c +: 20] <= config_data[19:0];
        end
    end
end

// Revision B constants
generate
    if (REVISION == 4'hB) begin : g_transient
        always_ff @(posedge clk) begin
            if (reset) begin
                transient_ratio <= 32'd0;
                attack_shift    <= 4'd0;
                surround_floor  <= 10'd0;
            end else if (write_register) begin
                if (config_address == ADDRESS_RATIO)
                    transient_ratio <= config_data;
                if (config_address == ADDRESS_ATTACK)
                    attack_shift <= config_data[3:0];
                if (config_address == ADDRESS_FLOOR)
                    surround_floor <= config_data[9:0];
            end
        end
    end else begin : g_no_transient
        assign transient_ratio = 32'd0;
        assign attack_shift    = 4'd0;
        assign surround_floor  = 10'd0;
    end
endgenerate

// Error counter
logic [15:0] error_count;

always_ff @(posedge clk) begin
    if (reset)
        error_count <= 16'd0;
    else if (message_error && error_count != 16'hFFFF)
        error_count <= error_count + 16'd1;
end

// Read request
logic        read_active;
logic        header_pending;
logic [15:0] read_start;
logic [15:0] read_count;
logic [15:0] word_address;
logic [15:0] words_left;
logic        issue;
logic        issue_last;

// Five beats can be in flight between this decision and out_space counting
// them: one in each of the three stages, the one on the bus and this one.
assign issue      = read_active & (out_space >= 6'd5);
assign issue_last = header_pending ? (words_left == 16'd0) : (words_left == 16'd1);

always_ff @(posedge clk) begin
    if (reset) begin
        read_active    <= 1'b0;
        header_pending <= 1'b0;
    end else if (config_read) begin
        read_active    <= 1'b1;
        header_pending <= 1'b1;
    end else if (issue) begin
        header_pending <= 1'b0;
        if (issue_last)
            read_active <= 1'b0;
    end
end

always_ff @(posedge clk) begin
    if (config_read) begin
        read_start   <= config_address;
        read_count   <= config_count;
        word_address <= config_address;
        words_left   <= config_count;
    end else if (issue && !header_pending) begin
        word_address <= word_address + 16'd1;
        words_left   <= words_left - 16'd1;
    end
end

// Window port
logic read_window;

assign read_window = issue & ~header_pending & (word_address[15:8] == 8'd0);

always_ff @(posedge clk) begin
    if (reset) begin
        window_write <= 1'b0;
        window_read  <= 1'b0;
    end else begin
        window_write <= config_write & (config_address[15:8] == 8'd0);
        window_read  <= read_window;
    end
end

always_ff @(posedge clk) begin
    if (config_write) begin
        window_address <= config_address[7:0];
        window_data    <= config_data;
    end else if (read_window) begin
        window_address <= word_address[7:0];
    end
end

// Answer pipeline
// Stage 1 is the window request cycle, stage 2 reads the registers, and
// stage 3 meets the window read data.
logic        stage1_valid;
logic        stage1_header;
logic        stage1_last;
logic [15:0] stage1_address;
logic        stage2_valid;
logic        stage2_header;
logic        stage2_last;
logic        stage2_window;
logic [31:0] stage2_word;
logic        stage3_valid;
logic        stage3_header;
logic        stage3_last;
logic        stage3_window;
logic [31:0] stage3_word;
logic [31:0] register_word;

always_ff @(posedge clk) begin
    if (reset) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        stage3_valid <= 1'b0;
    end else begin
        stage1_valid <= issue;
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
    end
end

always_ff @(posedge clk) begin
    stage1_header  <= header_pending;
    stage1_last    <= issue_last;
    stage1_address <= word_address;
end

always_comb begin
    register_word = 32'd0;
    case (stage1_address)
        ADDRESS_CAPABILITY: register_word = {16'd0, 8'd1, 4'(LANES), REVISION};
        ADDRESS_ERRORS:     register_word = {16'd0, error_count};
        ADDRESS_HOP_SHIFT:  register_word = {28'd0, hop_shift};
        ADDRESS_BIN_SHIFT:  register_word = {29'd0, bin_shift};
        ADDRESS_SEEDS:      register_word = seeds;
        ADDRESS_RATIO:      register_word = transient_ratio;
        ADDRESS_ATTACK:     register_word = {28'd0, attack_shift};
        ADDRESS_FLOOR:      register_word = {22'd0, surround_floor};
        default: begin
            if (stage1_address[15:5] == 11'h009)
                register_word = {2'd0, pan_curve[30*stage1_address[4:0] +: 30]};
            else if (stage1_address[15:4] == 12'h014)
                register_word = {12'd0, coherence_curve[20*stage1_address[3:0] +: 20]};
        end
    endcase
end

always_ff @(posedge clk) begin
    stage2_header <= stage1_header;
    stage2_last   <= stage1_last;
    stage2_window <= stage1_address[15:8] == 8'd0;
    stage2_word   <= register_word;
    stage3_header <= stage2_header;
    stage3_last   <= stage2_last;
    stage3_window <= stage2_window;
    stage3_word   <= stage2_word;
end

// Answer beat
// An idle source holds its beat at zero, because the beat bus is an OR.
logic [127:0] answer;

always_comb begin
    if (stage3_header)
        answer = {MESSAGE_READ, 92'd0, read_count, read_start};
    else if (stage3_window)
        answer = {96'd0, window_read_data};
    else
        answer = {96'd0, stage3_word};
end

always_ff @(posedge clk) begin
    if (reset) begin
        beat_valid <= 1'b0;
        beat_last  <= 1'b0;
        beat_data  <= '0;
    end else begin
        beat_valid <= stage3_valid;
        beat_last  <= stage3_valid & stage3_last;
        beat_data  <= stage3_valid ? answer : '0;
    end
end

assign beat_job    = 1'b0;
assign config_busy = read_active | stage1_valid | stage2_valid | stage3_valid | beat_valid;

// Configuration checks
// The ingest holds configuration messages while a read is answered, so a
// write never meets a window read.
always_ff @(posedge clk) begin
    if (!reset) begin
        assert (!(config_write && read_window))
            else $error("configuration write during a window read");
        assert (!(config_read && config_busy))
            else $error("configuration read while a read is answered");
    end
end

endmodule
