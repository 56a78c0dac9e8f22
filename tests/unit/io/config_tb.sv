// Configuration registers, window port and read answers through the output link
`timescale 1ns / 1ps
module config_tb;

`ifdef REVISION_B
localparam logic [3:0] REVISION = 4'hB;
`else
localparam logic [3:0] REVISION = 4'hA;
`endif
localparam int LANES = 2;

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         port_reset;
logic [0:0]   reset;

logic         config_write = 1'b0;
logic         config_read = 1'b0;
logic [15:0]  config_address = '0;
logic [31:0]  config_data = '0;
logic [15:0]  config_count = '0;
logic         message_error = 1'b0;
logic         window_write;
logic         window_read;
logic [7:0]   window_address;
logic [31:0]  window_data;
logic [31:0]  window_read_data;
logic [5:0]   out_space;
logic         beat_valid;
logic         beat_last;
logic         beat_job;
logic [127:0] beat_data;
logic         config_busy;
logic [3:0]   hop_shift;
logic [2:0]   bin_shift;
logic [31:0]  seeds;
logic [959:0] pan_curve;
logic [319:0] coherence_curve;
logic [31:0]  transient_ratio;
logic [3:0]   attack_shift;
logic [9:0]   surround_floor;
logic         fs_out_valid;
logic         fs_out_ready = 1'b1;
logic         fs_out_last;
logic [127:0] fs_out_data;
logic         message_sent;
logic         message_job;

always #0.444 clk = ~clk;

umx_reset #(.BRANCHES(1)) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
);

umx_config #(
    .REVISION (REVISION),
    .LANES    (LANES)
) dut (
    .clk              (clk),
    .reset            (reset[0]),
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
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_job         (beat_job),
    .beat_data        (beat_data),
    .config_busy      (config_busy),
    .hop_shift        (hop_shift),
    .bin_shift        (bin_shift),
    .seeds            (seeds),
    .pan_curve        (pan_curve),
    .coherence_curve  (coherence_curve),
    .transient_ratio  (transient_ratio),
    .attack_shift     (attack_shift),
    .surround_floor   (surround_floor)
);

// The window memory sits in the ingest, behind the same wrapper.
umx_ram256x32 u_window (
    .clk        (clk),
    .enable     (window_write | window_read),
    .write      (window_write),
    .address    (window_address),
    .write_data (window_data),
    .read_data  (window_read_data)
);

umx_link_out u_link_out (
    .clk          (clk),
    .reset        (reset[0]),
    .port_reset   (port_reset),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_job     (beat_job),
    .beat_data    (beat_data),
    .out_space    (out_space),
    .report_space (1'b1),
    .fs_out_valid (fs_out_valid),
    .fs_out_ready (fs_out_ready),
    .fs_out_last  (fs_out_last),
    .fs_out_data  (fs_out_data),
    .message_sent (message_sent),
    .message_job  (message_job)
);

int          errors = 0;
int          cycle = 0;
int          ready_percent = 100;
logic [31:0] register_model [logic [15:0]];
logic [31:0] window_model [256];
int          error_model = 0;
logic [128:0] expected [$];
int          beats_checked = 0;

always @(posedge clk)
    cycle <= cycle + 1;

// Register model
function automatic logic [31:0] reset_value(input logic [15:0] address);
    int i;
    if (address == 16'h0100)
        return {16'd0, 8'd1, 4'(LANES), REVISION};
    if (address == 16'h0102)
        return 32'd2;
    if (address == 16'h0103)
        return 32'd2;
    if (address == 16'h0104)
        return 32'hA75B1135;
    if (address >= 16'h0120 && address <= 16'h013F) begin
        int pl;
        int pr;
        int pc;
        i  = int'(address) - 'h120;
        pl = (64 * i < 1023) ? 64 * i : 1023;
        pr = (64 * (31 - i) < 1023) ? 64 * (31 - i) : 1023;
        pc = 1023 - 128 * ((i < 16) ? 16 - i : i - 16);
        if (pc < 0)
            pc = 0;
        return {2'd0, 10'(pr), 10'(pl), 10'(pc)};
    end
    if (address >= 16'h0140 && address <= 16'h014F) begin
        i = int'(address) - 'h140;
        return {12'd0, 10'(48 * i), 10'(1023 - 48 * i)};
    end
    return 32'd0;
endfunction

function automatic logic [31:0] write_mask(input logic [15:0] address);
    case (address)
        16'h0102: return 32'h0000000F;
        16'h0103: return 32'h00000007;
        16'h0104: return 32'hFFFFFFFF;
        16'h0105: return (REVISION == 4'hB) ? 32'hFFFFFFFF : 32'd0;
        16'h0106: return (REVISION == 4'hB) ? 32'h0000000F : 32'd0;
        16'h0107: return (REVISION == 4'hB) ? 32'h000003FF : 32'd0;
        default: begin
            if (address >= 16'h0120 && address <= 16'h013F)
                return 32'h3FFFFFFF;
            if (address >= 16'h0140 && address <= 16'h014F)
                return 32'h000FFFFF;
            return 32'd0;
        end
    endcase
endfunction

function automatic logic [31:0] model_read(input logic [15:0] address);
    if (address < 16'h0100)
        return window_model[address[7:0]];
    if (address == 16'h0101)
        return {16'd0, 16'(error_model)};
    if (register_model.exists(address))
        return register_model[address];
    return reset_value(address);
endfunction

task automatic model_reset();
    register_model.delete();
    error_model = 0;
endtask

// Requests
task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    config_write   = 1'b1;
    config_address = address;
    config_data    = data;
    @(negedge clk);
    config_write = 1'b0;
    if (address < 16'h0100)
        window_model[address[7:0]] = data;
    else if (write_mask(address) != 0)
        register_model[address] = data & write_mask(address);
endtask

task automatic start_read(input logic [15:0] address, input logic [15:0] count);
    wait (!config_busy);
    @(negedge clk);
    expected.push_back({count == 16'd0, 4'd3, 92'd0, count, address});
    for (int i = 0; i < int'(count); i++)
        expected.push_back({i == int'(count) - 1, 96'd0, model_read(address + 16'(i))});
    config_read    = 1'b1;
    config_address = address;
    config_count   = count;
    @(negedge clk);
    config_read = 1'b0;
endtask

task automatic read_words(input logic [15:0] address, input logic [15:0] count);
    start_read(address, count);
    @(negedge clk);
    wait (!config_busy);
endtask

task automatic pulse_errors(input int count);
    for (int i = 0; i < count; i++) begin
        @(negedge clk);
        message_error = 1'b1;
        @(negedge clk);
        message_error = 1'b0;
        if (error_model < 65535)
            error_model++;
    end
endtask

task automatic drain();
    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
        errors++;
        $display("ERROR %0d answer beats missing at cycle %0d", expected.size(), cycle);
        expected.delete();
    end
endtask

// Answer check
always @(posedge clk) begin
    if (cycle > 5 && fs_out_valid && fs_out_ready) begin
        if (expected.size() == 0) begin
            errors++;
            $display("ERROR answer beat %h with none expected at cycle %0d", fs_out_data, cycle);
        end else begin
            if ({fs_out_last, fs_out_data} !== expected[0]) begin
                errors++;
                $display("ERROR answer beat %b %h, expected %h at cycle %0d", fs_out_last, fs_out_data,
                         expected[0], cycle);
            end
            void'(expected.pop_front());
            beats_checked++;
        end
    end
    fs_out_ready <= $urandom_range(99) < ready_percent;
end

// Job flag and outputs
always @(posedge clk) begin
    if (cycle > 5 && message_job) begin
        errors++;
        $display("ERROR an answer counted as a job result");
    end
end

task automatic check_outputs();
    logic [959:0] pan;
    logic [319:0] coherence;
    for (int i = 0; i < 32; i++)
        pan[30*i +: 30] = model_read(16'h0120 + 16'(i))[29:0];
    for (int c = 0; c < 16; c++)
        coherence[20*c +: 20] = model_read(16'h0140 + 16'(c))[19:0];
    if (hop_shift !== model_read(16'h0102)[3:0] || bin_shift !== model_read(16'h0103)[2:0]
            || seeds !== model_read(16'h0104) || pan_curve !== pan || coherence_curve !== coherence
            || transient_ratio !== model_read(16'h0105) || attack_shift !== model_read(16'h0106)[3:0]
            || surround_floor !== model_read(16'h0107)[9:0]) begin
        errors++;
        $display("ERROR register outputs differ from the model at cycle %0d", cycle);
    end
endtask

initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait (reset[0] == 1'b0);
    model_reset();
    repeat (3) @(posedge clk);

    // Reset values
    check_outputs();
    read_words(16'h0100, 16'h0060);
    read_words(16'hFFF0, 16'h0010);
    read_words(16'h0104, 16'd0);
    drain();

    // Window writes and reads
    for (int i = 0; i < 256; i++)
        write_word(16'(i), $urandom);
    read_words(16'h0000, 16'd256);
    read_words(16'h00F0, 16'h0020);
    read_words(16'hFFF8, 16'h0010);
    drain();

    // Register writes, read-only and reserved addresses included
    for (int round = 0; round < 3; round++) begin
        for (int a = 'h100; a < 'h160; a++)
            write_word(16'(a), $urandom);
        write_word(16'h1234, $urandom);
        check_outputs();
        read_words(16'h0100, 16'h0060);
        drain();
    end

    // Error counter
    pulse_errors(300);
    read_words(16'h0101, 16'd1);
    drain();

    // Answers under back-pressure
    for (int round = 0; round < 20; round++) begin
        ready_percent = 5 + 5 * round;
        read_words(16'($urandom_range(0, 'h150)), 16'($urandom_range(0, 40)));
    end
    ready_percent = 100;
    drain();

    // Reset in mid-answer
    ready_percent = 30;
    start_read(16'h0000, 16'd200);
    repeat (50) @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait (reset[0] == 1'b1);
    wait (reset[0] == 1'b0);
    expected.delete();
    model_reset();
    ready_percent = 100;
    repeat (2) @(posedge clk);
    check_outputs();
    read_words(16'h0100, 16'h0060);
    read_words(16'h0000, 16'd256);
    drain();

    // Saturation of the error counter
    pulse_errors(65540);
    read_words(16'h0101, 16'd1);
    drain();

    if (beats_checked < 1500) begin
        errors++;
        $display("ERROR only %0d answer beats checked", beats_checked);
    end
    if (errors == 0)
        $display("PASS config revision %h: %0d answer beats", REVISION, beats_checked);
    else
        $fatal(1, "FAIL config revision %h: %0d errors", REVISION, errors);
    $finish;
end

endmodule
