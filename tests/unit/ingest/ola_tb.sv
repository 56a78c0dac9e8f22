// Overlap-add unit testbench with stand-ins for the ingest, the engine's drain and the output FIFO
`timescale 1ns / 1ps

module ola_tb;

localparam int MAX_JOBS = 4;
localparam int FIFO_DEPTH = 16;

logic clk = 1'b0;
logic reset = 1'b1;

always #1 clk = ~clk;

// Vectors
logic [127:0] tails [MAX_JOBS * 256];
logic [139:0] drains [MAX_JOBS * 768];
logic [127:0] beats [MAX_JOBS * 512];
logic [31:0]  counts [1];

int errors = 0;
string folder;

initial begin
    if (!$value$plusargs("vectors=%s", folder))
        folder = "vectors";
    $readmemh({folder, "/ola_tail.hex"}, tails);
    $readmemh({folder, "/ola_drain.hex"}, drains);
    $readmemh({folder, "/ola_beats.hex"}, beats);
    $readmemh({folder, "/ola_counts.hex"}, counts);
end

// Unit under test
logic         drain_valid;
logic [1:0]   drain_transform;
logic [7:0]   drain_sample;
logic [63:0]  drain_first;
logic [63:0]  drain_second;
logic         readout_start;
logic         readout_done;
logic         tail_write;
logic [7:0]   tail_address;
logic [127:0] tail_data;
logic         tail_free;
logic [5:0]   out_space;
logic         beat_valid;
logic         beat_last;
logic         beat_job;
logic [127:0] beat_data;

umx_ola dut (.*, .scan_en (1'b0));

// Output FIFO with a random drain rate
int fifo_count = 0;
int fifo_peak = 0;
int pop_weight = 2;

always @(posedge clk) begin
    if (reset) begin
        fifo_count <= 0;
        out_space <= 6'(FIFO_DEPTH);
    end else begin
        automatic int next = fifo_count;
        if (beat_valid)
            next = next + 1;
        if (fifo_count != 0 && $urandom_range(0, 3) < pop_weight)
            next = next - 1;
        if (next > FIFO_DEPTH) begin
            $display("ERROR output FIFO overflow");
            errors++;
        end
        fifo_count <= next;
        out_space <= 6'(FIFO_DEPTH - next);
        if (next > fifo_peak)
            fifo_peak <= next;
    end
end

// Beat checks
int beat_index = 0;
int beat_job_index = 0;
logic [127:0] expected;

assign expected = beats[beat_job_index * 512 + beat_index];

always @(posedge clk) begin
    if (!reset) begin
        if (beat_valid) begin
            if (beat_data !== expected) begin
                $display("ERROR job %0d beat %0d %h, expected %h", beat_job_index, beat_index, beat_data, expected);
                errors++;
            end
            if (beat_last !== (beat_index == 511) || beat_job !== 1'b1) begin
                $display("ERROR job %0d beat %0d last %b job %b", beat_job_index, beat_index, beat_last, beat_job);
                errors++;
            end
            beat_index <= beat_index == 511 ? 0 : beat_index + 1;
            if (beat_index == 511)
                beat_job_index <= beat_job_index + 1;
        end else if (beat_data !== '0 || beat_last || beat_job) begin
            $display("ERROR beat bus not zero while idle");
            errors++;
        end
    end
end

// Port checks
always @(posedge clk) begin
    if (!reset) begin
        if (dut.pending && dut.read_active && (dut.word_finished || tail_write)) begin
            $display("ERROR pending tail write lost");
            errors++;
        end
        if (dut.pending && dut.read_active && dut.read_address == dut.pending_address) begin
            $display("ERROR tail word %0d read before its write", dut.read_address);
            errors++;
        end
        if (tail_write && !tail_free) begin
            $display("ERROR tail write while the tail memory is in use");
            errors++;
        end
    end
end

// Ingest and engine
int jobs_done = 0;
int done_pulses = 0;

always @(posedge clk)
    if (readout_done)
        done_pulses <= done_pulses + 1;

task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
endtask

initial begin
    drain_valid = 1'b0;
    drain_transform = '0;
    drain_sample = '0;
    drain_first = '0;
    drain_second = '0;
    readout_start = 1'b0;
    tail_write = 1'b0;
    tail_address = '0;
    tail_data = '0;
    repeat (8) @(negedge clk);
    reset = 1'b0;

    for (int job = 0; job < int'(counts[0]); job++) begin
        pop_weight = job == 1 ? 1 : 2;

        // Tail section, with noise in the unused bits
        while (!tail_free)
            @(negedge clk);
        for (int i = 0; i < 256; i++) begin
            while ($urandom_range(0, 5) == 0)
                @(negedge clk);
            tail_write = 1'b1;
            tail_address = 8'(i);
            tail_data = {8'($urandom), tails[job * 256 + i][119:0]};
            @(negedge clk);
            tail_write = 1'b0;
        end
        wait_cycles($urandom_range(5, 30));

        // D1, D2 and D3, with issue held back by out_space as the engine does
        for (int t = 0; t < 3; t++) begin
            for (int n = 0; n < 256; n++) begin
                automatic logic [139:0] entry = drains[job * 768 + t * 256 + n];
                while (out_space < 6'd12 || $urandom_range(0, 7) == 0)
                    @(negedge clk);
                drain_valid = 1'b1;
                drain_transform = entry[137:136];
                drain_sample = entry[135:128];
                drain_first = entry[127:64];
                drain_second = entry[63:0];
                @(negedge clk);
                drain_valid = 1'b0;
            end
            if (t == 0 && tail_free) begin
                $display("ERROR tail_free high after D1 started");
                errors++;
            end
            if (t < 2)
                wait_cycles($urandom_range(20, 400));
        end

        // The first readout starts right behind the last drain
        if (job != 0)
            wait_cycles($urandom_range(0, 30));
        readout_start = 1'b1;
        @(negedge clk);
        readout_start = 1'b0;
        while (done_pulses == job)
            @(negedge clk);
        if (beat_job_index != job + 1 || beat_index != 0) begin
            $display("ERROR readout_done before the last beat of job %0d", job);
            errors++;
        end
        jobs_done++;
    end
end

// Finish
initial begin
    fork
        begin
            while (jobs_done != int'(counts[0]))
                @(posedge clk);
            repeat (20) @(posedge clk);
        end
        begin
            repeat (100000) @(posedge clk);
            $display("ERROR time-out in job %0d", jobs_done);
            errors++;
        end
    join_any

    if (!tail_free) begin
        $display("ERROR tail_free low after the readout");
        errors++;
    end
    $display("ola: %0d jobs, %0d beats, output FIFO peak %0d", jobs_done, beat_job_index * 512 + beat_index, fifo_peak);
    if (errors == 0)
        $display("PASS ola");
    else
        $display("FAIL ola, %0d errors", errors);
    $finish;
end

endmodule
