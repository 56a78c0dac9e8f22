// Input link under random valid and ready, with a reset in mid-stream
`timescale 1ns / 1ps
module link_in_tb;

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         port_reset;
logic [0:0]   reset;
logic         fs_in_valid = 1'b0;
logic         fs_in_ready;
logic         fs_in_last = 1'b0;
logic [127:0] fs_in_data = '0;
logic         link_valid;
logic         link_ready = 1'b0;
logic         link_last;
logic [127:0] link_data;

always #0.444 clk = ~clk;

umx_reset #(.BRANCHES(1)) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
);

umx_link_in dut (
    .clk         (clk),
    .reset       (reset[0]),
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

int            errors = 0;
logic [128:0]  expected [$];
int            sent = 0;
int            received = 0;
int            valid_percent = 100;
int            ready_percent = 100;
logic [31:0]   sequence_number = 0;

// Source
// Valid and data hold until ready, as the interface requires.
always @(posedge clk) begin
    if (fs_in_valid && fs_in_ready) begin
        expected.push_back({fs_in_last, fs_in_data});
        sent <= sent + 1;
        fs_in_valid <= 1'b0;
    end
    if (!(fs_in_valid && !fs_in_ready) && rst_n) begin
        if ($urandom_range(99) < valid_percent) begin
            fs_in_valid     <= 1'b1;
            fs_in_last      <= $urandom_range(7) == 0;
            fs_in_data      <= {$urandom, $urandom, $urandom, sequence_number};
            sequence_number <= sequence_number + 1;
        end else begin
            fs_in_valid <= 1'b0;
        end
    end
end

// Sink
always @(posedge clk) begin
    if (link_valid && link_ready) begin
        if (expected.size() == 0) begin
            errors++;
            $display("ERROR beat with nothing sent");
        end else begin
            if ({link_last, link_data} !== expected[0]) begin
                errors++;
                $display("ERROR beat %0d: got %h, expected %h", received, {link_last, link_data}, expected[0]);
            end
            void'(expected.pop_front());
        end
        received <= received + 1;
    end
    link_ready <= $urandom_range(99) < ready_percent;
end

// Ready in reset
// The flops start at random, so the check waits until the reset tree has filled.
int cycle = 0;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 5 && reset[0] && fs_in_ready) begin
        errors++;
        $display("ERROR fs_in_ready high in reset");
    end
end

// Full-rate count
task automatic measure_rate(input int cycles, output int beats);
    int start;
    start = received;
    repeat (cycles) @(posedge clk);
    beats = received - start;
endtask

initial begin
    int beats;

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);

    // Throughput with no stalls
    valid_percent = 100;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    measure_rate(200, beats);
    if (beats < 199) begin
        errors++;
        $display("ERROR %0d beats in 200 cycles without stalls", beats);
    end

    // Random valid and ready
    for (int round = 0; round < 6; round++) begin
        valid_percent = 30 + 14 * round;
        ready_percent = 90 - 14 * round;
        repeat (3000) @(posedge clk);
    end

    // Ready every other cycle, as for frame beats
    ready_percent = 50;
    repeat (3000) @(posedge clk);

    // Reset in mid-stream
    valid_percent = 100;
    ready_percent = 60;
    repeat (37) @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait (reset[0] == 1'b0);
    expected.delete();
    @(posedge clk);
    ready_percent = 80;
    repeat (3000) @(posedge clk);

    // Drain
    valid_percent = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
        errors++;
        $display("ERROR %0d beats never arrived", expected.size());
    end
    if (received < 10000) begin
        errors++;
        $display("ERROR only %0d beats passed", received);
    end

    if (errors == 0)
        $display("PASS link_in: %0d beats", received);
    else
        $fatal(1, "FAIL link_in: %0d errors", errors);
    $finish;
end

endmodule
