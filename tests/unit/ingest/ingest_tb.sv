// Ingest unit testbench with stand-ins for the link, job control, engine and configuration unit
`timescale 1ns / 1ps

module ingest_tb;

localparam int MAX_BEATS = 16384;
localparam int MAX_JOBS = 16;
localparam int READOUT_CYCLES = 700;

logic clk = 1'b0;
logic reset = 1'b1;

always #1 clk = ~clk;

// Vectors
logic [128:0] link_beats [MAX_BEATS];
logic         commanded [256];
logic [31:0]  window_words [256];
logic [7:0]   pairs [MAX_JOBS];
logic [63:0]  frames [MAX_JOBS * 512];
logic [63:0]  contexts [MAX_JOBS * 256];
logic [127:0] tails [MAX_JOBS * 256];
logic [47:0]  writes [4096];
logic [31:0]  reads [64];
logic [31:0]  counts [7];

int errors = 0;
string folder;

initial begin
    if (!$value$plusargs("vectors=%s", folder))
        folder = "vectors";
    $readmemh({folder, "/link.hex"}, link_beats);
    $readmemh({folder, "/commanded.hex"}, commanded);
    $readmemh({folder, "/window.hex"}, window_words);
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/frame.hex"}, frames);
    $readmemh({folder, "/context.hex"}, contexts);
    $readmemh({folder, "/tail.hex"}, tails);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/reads.hex"}, reads);
    $readmemh({folder, "/counts.hex"}, counts);
end

// Unit under test
logic         link_valid;
logic         link_ready;
logic         link_last;
logic [127:0] link_data;
logic [7:0]   header_pair;
logic         header_commanded;
logic         job_accepted;
logic         job_error;
logic         jobs_idle;
logic         job_available;
logic [7:0]   job_pair;
logic         job_take;
logic         context_complete;
logic         tail_complete;
logic         frame_read;
logic [7:0]   frame_address;
logic         frame_release;
logic [63:0]  frame_data_low;
logic [63:0]  frame_data_high;
logic         context_read;
logic [7:0]   context_address;
logic         context_release;
logic [63:0]  context_data;
logic         tail_write;
logic [7:0]   tail_address;
logic [127:0] tail_data;
logic         tail_free;
logic         config_write;
logic         config_read;
logic [15:0]  config_address;
logic [31:0]  config_data;
logic [15:0]  config_count;
logic         message_error;
logic         config_busy;
logic         window_write;
logic         window_read;
logic [7:0]   window_address;
logic [31:0]  window_data;
logic [31:0]  window_read_data;

umx_ingest dut (.*, .scan_en (1'b0));

// Link source with random gaps, data held while not taken
int beat_count = 0;
int beat_next = 0;

always @(posedge clk) begin
    if (reset) begin
        link_valid <= 1'b0;
        beat_next <= 0;
    end else begin
        automatic int next = beat_next;
        if (link_valid && link_ready)
            next = next + 1;
        beat_next <= next;
        if (!(link_valid && !link_ready)) begin
            link_valid <= next < int'(counts[0]) && ($urandom_range(0, 7) != 0);
            link_last <= link_beats[next][128];
            link_data <= link_beats[next][127:0];
        end
    end
end

// Job control
int accepted = 0;
int finished = 0;
int job_errors = 0;
int message_errors = 0;

// The command table lookup takes one register stage
always @(posedge clk)
    header_commanded <= commanded[header_pair];

assign jobs_idle = accepted == finished;

always @(posedge clk) begin
    if (job_accepted)
        accepted <= accepted + 1;
    if (job_error)
        job_errors <= job_errors + 1;
    if (message_error)
        message_errors <= message_errors + 1;
end

// Tail memory shadow
logic [127:0] tail_shadow [256];

always @(posedge clk) begin
    if (tail_write) begin
        if (tail_free !== 1'b1) begin
            $display("ERROR tail write %0d while the tail memory is in use", tail_address);
            errors++;
        end
        tail_shadow[tail_address] <= tail_data;
    end
end

// Readout timer, which frees the tail as the overlap-add would
logic d1_start = 1'b0;
int   readout_timer = 0;

always @(posedge clk) begin
    if (reset) begin
        tail_free <= 1'b1;
        readout_timer <= 0;
    end else if (d1_start) begin
        tail_free <= 1'b0;
        readout_timer <= READOUT_CYCLES;
    end else if (readout_timer == 1) begin
        tail_free <= 1'b1;
        readout_timer <= 0;
        finished <= finished + 1;
    end else if (readout_timer != 0) begin
        readout_timer <= readout_timer - 1;
    end
end

// Engine
int jobs_done = 0;

task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
endtask

initial begin
    job_take = 1'b0;
    frame_read = 1'b0;
    frame_address = '0;
    frame_release = 1'b0;
    context_read = 1'b0;
    context_address = '0;
    context_release = 1'b0;
    wait (reset == 1'b0);
    for (int job = 0; job < int'(counts[1]); job++) begin
        while (!job_available)
            @(negedge clk);
        wait_cycles($urandom_range(0, 20));
        if (job_pair !== pairs[job]) begin
            $display("ERROR job %0d pair %0d, expected %0d", job, job_pair, pairs[job]);
            errors++;
        end
        job_take = 1'b1;
        @(negedge clk);
        job_take = 1'b0;

        // F0 reads both banks at one address a cycle
        for (int a = 0; a < 258; a++) begin
            frame_read = a < 256;
            frame_address = 8'(a);
            @(negedge clk);
        end
        frame_read = 1'b0;
        frame_release = 1'b1;
        @(negedge clk);
        frame_release = 1'b0;

        // Pass 1 reads the context words
        while (!context_complete)
            @(negedge clk);
        wait_cycles($urandom_range(0, 40));
        for (int a = 0; a < 258; a++) begin
            context_read = a < 256;
            context_address = 8'(a);
            @(negedge clk);
        end
        context_read = 1'b0;
        context_release = 1'b1;
        @(negedge clk);
        context_release = 1'b0;

        // D1 starts once the tail is in
        while (!tail_complete)
            @(negedge clk);
        wait_cycles($urandom_range(0, 40));
        for (int i = 0; i < 256; i++) begin
            if (tail_shadow[i] !== tails[job * 256 + i]) begin
                $display("ERROR job %0d tail word %0d %h, expected %h", job, i, tail_shadow[i], tails[job * 256 + i]);
                errors++;
            end
        end
        d1_start = 1'b1;
        @(negedge clk);
        d1_start = 1'b0;
        jobs_done++;
    end
end

// Read data checks, two cycles after each request
logic [1:0]  frame_delay;
logic [7:0]  frame_delay_address [2];
logic [1:0]  context_delay;
logic [7:0]  context_delay_address [2];
int          frame_job = 0;
int          context_job = 0;

always @(posedge clk) begin
    frame_delay <= {frame_delay[0], frame_read};
    frame_delay_address[0] <= frame_address;
    frame_delay_address[1] <= frame_delay_address[0];
    context_delay <= {context_delay[0], context_read};
    context_delay_address[0] <= context_address;
    context_delay_address[1] <= context_delay_address[0];

    if (frame_delay[1]) begin
        automatic int a = frame_delay_address[1];
        if (frame_data_low !== frames[frame_job * 512 + a]) begin
            $display("ERROR job %0d point %0d %h, expected %h", frame_job, a, frame_data_low, frames[frame_job * 512 + a]);
            errors++;
        end
        if (frame_data_high !== frames[frame_job * 512 + 256 + a]) begin
            $display("ERROR job %0d point %0d %h, expected %h", frame_job, a + 256, frame_data_high, frames[frame_job * 512 + 256 + a]);
            errors++;
        end
    end
    if (frame_release)
        frame_job <= frame_job + 1;

    if (context_delay[1]) begin
        automatic int a = context_delay_address[1];
        if (context_data !== contexts[context_job * 256 + a]) begin
            $display("ERROR job %0d context word %0d %h, expected %h", context_job, a, context_data, contexts[context_job * 256 + a]);
            errors++;
        end
    end
    if (context_release)
        context_job <= context_job + 1;
end

// Configuration unit stand-in
int writes_seen = 0;
int reads_seen = 0;
int busy_timer = 0;
int window_checks = 0;
logic [7:0] window_read_base;
int window_read_count = 0;
logic [1:0] window_delay;
logic [7:0] window_delay_address [2];

assign config_busy = busy_timer != 0;

always @(posedge clk) begin
    window_write <= 1'b0;
    window_read <= 1'b0;
    window_delay <= {window_delay[0], window_read};
    window_delay_address[0] <= window_address;
    window_delay_address[1] <= window_delay_address[0];
    if (busy_timer != 0)
        busy_timer <= busy_timer - 1;

    if (config_write) begin
        if ({config_address, config_data} !== writes[writes_seen]) begin
            $display("ERROR configuration write %0d %h %h, expected %h", writes_seen, config_address, config_data, writes[writes_seen]);
            errors++;
        end
        if (!jobs_idle) begin
            $display("ERROR configuration write while a job is unfinished");
            errors++;
        end
        writes_seen <= writes_seen + 1;
        if (config_address < 16'h100) begin
            window_write <= 1'b1;
            window_address <= config_address[7:0];
            window_data <= config_data;
        end
    end

    if (config_read) begin
        if ({config_address, config_count} !== reads[reads_seen]) begin
            $display("ERROR configuration read %0d %h %h, expected %h", reads_seen, config_address, config_count, reads[reads_seen]);
            errors++;
        end
        if (!jobs_idle || config_busy) begin
            $display("ERROR configuration read while busy");
            errors++;
        end
        reads_seen <= reads_seen + 1;
        busy_timer <= 30;
        if (config_address < 16'h100) begin
            window_read_base <= config_address[7:0];
            window_read_count <= int'(config_count);
        end
    end else if (window_read_count != 0) begin
        window_read <= 1'b1;
        window_address <= window_read_base;
        window_read_base <= window_read_base + 8'd1;
        window_read_count <= window_read_count - 1;
    end

    if (window_delay[1]) begin
        if (window_read_data !== window_words[window_delay_address[1]]) begin
            $display("ERROR window word %0d %h, expected %h", window_delay_address[1], window_read_data, window_words[window_delay_address[1]]);
            errors++;
        end
        window_checks <= window_checks + 1;
    end
end

// Frame and context beats come at most one every two cycles
logic half_rate_accept = 1'b0;

always @(posedge clk) begin
    half_rate_accept <= link_valid && link_ready && (dut.state == dut.FRAME || dut.state == dut.CONTEXT);
    if (half_rate_accept && link_valid && link_ready) begin
        $display("ERROR section beats in two consecutive cycles");
        errors++;
    end
end

// Finish
initial begin
    repeat (8) @(negedge clk);
    reset = 1'b0;
    fork
        begin
            while (!(jobs_done == int'(counts[1]) && beat_next == int'(counts[0]) && finished == accepted))
                @(posedge clk);
            wait_cycles(50);
        end
        begin
            wait_cycles(200000);
            $display("ERROR time-out with %0d of %0d beats and %0d of %0d jobs", beat_next, counts[0], jobs_done, counts[1]);
            errors++;
        end
    join_any

    if (writes_seen != int'(counts[2]) || reads_seen != int'(counts[3])) begin
        $display("ERROR %0d writes and %0d reads, expected %0d and %0d", writes_seen, reads_seen, counts[2], counts[3]);
        errors++;
    end
    if (message_errors != int'(counts[4]) || job_errors != int'(counts[5]) || accepted != int'(counts[6])) begin
        $display("ERROR %0d message errors, %0d job errors, %0d accepted, expected %0d, %0d, %0d",
                 message_errors, job_errors, accepted, counts[4], counts[5], counts[6]);
        errors++;
    end
    if (window_checks != 4) begin
        $display("ERROR %0d window words read back, expected 4", window_checks);
        errors++;
    end
    $display("ingest: %0d beats, %0d jobs, %0d writes, %0d reads, %0d message errors, %0d job errors",
             beat_next, jobs_done, writes_seen, reads_seen, message_errors, job_errors);
    if (errors == 0)
        $display("PASS ingest");
    else
        $display("FAIL ingest, %0d errors", errors);
    $finish;
end

endmodule
