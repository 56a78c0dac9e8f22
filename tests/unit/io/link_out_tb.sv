// Output link under random beats and ready, with report back-pressure
`timescale 1ns / 1ps
module link_out_tb;

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         port_reset;
logic [0:0]   reset;
logic         beat_valid = 1'b0;
logic         beat_last = 1'b0;
logic         beat_job = 1'b0;
logic [127:0] beat_data = '0;
logic [5:0]   out_space;
logic         report_space = 1'b1;
logic         fs_out_valid;
logic         fs_out_ready = 1'b0;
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

umx_link_out dut (
    .clk          (clk),
    .reset        (reset[0]),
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

int           errors = 0;
int           cycle = 0;
logic [129:0] expected [$];
int           received = 0;
int           issue_percent = 100;
int           ready_percent = 100;
int           issue_threshold = 4;
bit           source_on = 1'b0;
logic [31:0]  sequence_number = 0;
int           message_beats = 0;

always @(posedge clk)
    cycle <= cycle + 1;

// Source
// Beats leave a three-stage pipeline after the out_space check, like the
// configuration answers, so four can be in flight unseen by out_space.
logic [129:0] pipe [3];
logic         pipe_valid [3];

always @(posedge clk) begin
    logic issue;
    issue = source_on && !reset[0] && out_space >= 6'(issue_threshold) && $urandom_range(99) < issue_percent;
    pipe_valid[0] <= issue;
    if (issue) begin
        message_beats <= (message_beats == 40) ? 0 : message_beats + 1;
        pipe[0] <= {message_beats == 40 || $urandom_range(30) == 0, $urandom_range(1) == 1,
                    $urandom, $urandom, $urandom, sequence_number};
        sequence_number <= sequence_number + 1;
    end
    for (int i = 1; i < 3; i++) begin
        pipe_valid[i] <= pipe_valid[i-1] && !reset[0];
        pipe[i]       <= pipe[i-1];
    end
    beat_valid <= pipe_valid[2] && !reset[0];
    {beat_last, beat_job, beat_data} <= (pipe_valid[2] && !reset[0]) ? pipe[2] : '0;
    if (pipe_valid[2] && !reset[0])
        expected.push_back(pipe[2]);
end

// Sink
logic last_accepted;
logic job_accepted;

always @(posedge clk) begin
    last_accepted <= 1'b0;
    job_accepted  <= 1'b0;
    if (cycle > 5 && fs_out_valid && fs_out_ready) begin
        if (expected.size() == 0) begin
            errors++;
            $display("ERROR beat with nothing sent at cycle %0d", cycle);
        end else begin
            if (fs_out_last !== expected[0][129] || fs_out_data !== expected[0][127:0]) begin
                errors++;
                $display("ERROR beat %0d: got %b %h, expected %h", received, fs_out_last, fs_out_data, expected[0]);
            end
            last_accepted <= expected[0][129];
            job_accepted  <= expected[0][129] & expected[0][128];
            void'(expected.pop_front());
        end
        received <= received + 1;
    end
    fs_out_ready <= $urandom_range(99) < ready_percent;
end

// Message pulses
always @(posedge clk) begin
    if (cycle > 5 && (message_sent !== last_accepted || message_job !== job_accepted)) begin
        errors++;
        $display("ERROR message_sent %b job %b, expected %b %b", message_sent, message_job, last_accepted, job_accepted);
    end
end

// Space and valid in reset
always @(posedge clk) begin
    if (cycle > 5 && out_space > 6'd16) begin
        errors++;
        $display("ERROR out_space %0d", out_space);
    end
    if (cycle > 5 && reset[0] && fs_out_valid) begin
        errors++;
        $display("ERROR fs_out_valid high in reset");
    end
end

task automatic push_beat(input logic last, input logic job, input int number);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_last  = last;
    beat_job   = job;
    beat_data  = {96'd0, 32'(number)};
    expected.push_back({last, job, beat_data});
    @(negedge clk);
    beat_valid = 1'b0;
    beat_last  = 1'b0;
    beat_job   = 1'b0;
    beat_data  = '0;
endtask

task automatic check_space(input int expected_space);
    if (out_space !== 6'(expected_space)) begin
        errors++;
        $display("ERROR out_space %0d, expected %0d", out_space, expected_space);
    end
endtask

initial begin
    int start;

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait (reset[0] == 1'b0);
    @(posedge clk);
    check_space(16);

    // Space as the FIFO fills with the pins stalled
    ready_percent = 0;
    repeat (3) @(posedge clk);
    for (int n = 1; n <= 16; n++) begin
        push_beat(1'b0, 1'b0, n);
        repeat (3) @(negedge clk);
        check_space(16 - ((n > 2) ? n - 2 : 0));
    end
    ready_percent = 100;
    repeat (30) @(posedge clk);
    check_space(16);

    // A job's last beat waits for report space, an answer's does not
    report_space = 1'b0;
    start = received;
    push_beat(1'b0, 1'b1, 101);
    push_beat(1'b1, 1'b0, 102);
    push_beat(1'b0, 1'b1, 103);
    push_beat(1'b1, 1'b1, 104);
    repeat (50) @(posedge clk);
    if (received - start != 3 || fs_out_valid) begin
        errors++;
        $display("ERROR %0d beats left with no report space, valid %b", received - start, fs_out_valid);
    end
    report_space = 1'b1;
    repeat (5) @(posedge clk);
    if (received - start != 4) begin
        errors++;
        $display("ERROR job's last beat held after report space returned");
    end

    // Full rate
    issue_threshold = 5;
    source_on = 1'b1;
    start = received;
    repeat (300) @(posedge clk);
    if (received - start < 290) begin
        errors++;
        $display("ERROR %0d beats in 300 cycles without stalls", received - start);
    end

    // Random ready and issue, with report back-pressure
    for (int round = 0; round < 8; round++) begin
        ready_percent = 20 + 10 * round;
        issue_percent = 95 - 10 * round;
        for (int k = 0; k < 20; k++) begin
            report_space = $urandom_range(3) != 0;
            repeat ($urandom_range(10, 200)) @(posedge clk);
        end
    end
    report_space = 1'b1;

    // Reset in mid-stream
    ready_percent = 50;
    repeat (41) @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait (reset[0] == 1'b0);
    expected.delete();
    @(posedge clk);
    check_space(16);
    source_on = 1'b1;
    repeat (2000) @(posedge clk);

    // Drain
    source_on = 1'b0;
    ready_percent = 100;
    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
        errors++;
        $display("ERROR %0d beats never left", expected.size());
    end

    if (errors == 0)
        $display("PASS link_out: %0d beats", received);
    else
        $fatal(1, "FAIL link_out: %0d errors", errors);
    $finish;
end

endmodule
