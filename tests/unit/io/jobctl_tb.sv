// Job control against a model of its table, queues and stamp
`timescale 1ns / 1ps
module jobctl_tb;

logic        clk = 1'b0;
logic        rst_n = 1'b0;
logic        port_reset;
logic [0:0]  reset;
logic        ref_tick = 1'b0;
logic        job_cmd_valid = 1'b0;
logic        job_cmd_ready;
logic [7:0]  job_cmd_pair = '0;
logic        job_done_valid;
logic        job_done_ready = 1'b0;
logic [7:0]  job_done_pair;
logic [1:0]  job_done_status;
logic [31:0] job_done_stamp;
logic [7:0]  header_pair = '0;
logic        header_commanded;
logic        job_accepted = 1'b0;
logic        job_error = 1'b0;
logic        engine_started = 1'b0;
logic [7:0]  job_pair = '0;
logic        jobs_idle;
logic        report_space;
logic        message_sent = 1'b0;
logic        message_job = 1'b0;

always #0.444 clk = ~clk;

umx_reset #(.BRANCHES(1)) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
);

umx_jobctl dut (
    .clk              (clk),
    .reset            (reset[0]),
    .port_reset       (port_reset),
    .ref_tick         (ref_tick),
    .job_cmd_valid    (job_cmd_valid),
    .job_cmd_ready    (job_cmd_ready),
    .job_cmd_pair     (job_cmd_pair),
    .job_done_valid   (job_done_valid),
    .job_done_ready   (job_done_ready),
    .job_done_pair    (job_done_pair),
    .job_done_status  (job_done_status),
    .job_done_stamp   (job_done_stamp),
    .header_pair      (header_pair),
    .header_commanded (header_commanded),
    .job_accepted     (job_accepted),
    .job_error        (job_error),
    .engine_started   (engine_started),
    .job_pair         (job_pair),
    .jobs_idle        (jobs_idle),
    .report_space     (report_space),
    .message_sent     (message_sent),
    .message_job      (message_job)
);

int errors = 0;
int cycle = 0;

// Model state
bit          commanded [256];
bit          repeated  [256];
int          quiet     [256];
logic [7:0]  open_pair  [$];
bit          open_error [$];
int          started = 0;
logic [41:0] reports [$];
int          made = 0;
int          accepted = 0;
int          taken = 0;
int          reports_checked = 0;
int          last_message = 0;
bit          command_pending = 1'b0;
logic [7:0]  command_pending_pair;

// Stamp model
int          hop = 0;
int          edges_since_tick = 0;
bit          tick_pending = 1'b0;
bit          tick_seen = 1'b0;

// Traffic settings
bit          traffic = 1'b0;
int          command_percent = 10;
int          done_ready_percent = 50;
int          result_percent = 5;

task automatic model_reset();
    for (int i = 0; i < 256; i++) begin
        commanded[i] = 1'b0;
        repeated[i]  = 1'b0;
        quiet[i]     = 0;
    end
    command_pending = 1'b0;
    open_pair.delete();
    open_error.delete();
    reports.delete();
    started = 0;
    made     = 0;
    taken    = 0;
    accepted = 0;
    hop     = 0;
endtask

function automatic logic [15:0] coarse_cycles(input int edges);
    int count;
    count = (edges < 3) ? 0 : edges - 3;
    if (count > 22'h3FFFFF)
        count = 22'h3FFFFF;
    return 16'(count >> 6);
endfunction

function automatic bit is_open(input logic [7:0] pair);
    foreach (open_pair[i])
        if (open_pair[i] == pair)
            return 1'b1;
    return 1'b0;
endfunction

always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 256; i++)
        if (quiet[i] > 0)
            quiet[i]--;

    // Reference tick
    edges_since_tick++;
    if (tick_pending && edges_since_tick == 3) begin
        hop = (hop + 1) & 16'hFFFF;
        tick_pending = 1'b0;
    end

    // Pins in reset
    if (cycle > 5 && reset[0] && (job_cmd_ready || job_done_valid)) begin
        errors++;
        $display("ERROR ready or valid high in reset at cycle %0d", cycle);
    end
    if (cycle > 5 && !reset[0] && !job_cmd_ready) begin
        errors++;
        $display("ERROR job_cmd_ready low outside reset at cycle %0d", cycle);
    end

    if (!reset[0] && cycle > 5) begin
        // Report space and idle
        if (report_space !== (made - taken < 2)) begin
            errors++;
            $display("ERROR report_space %b with %0d reports held at cycle %0d", report_space, made - taken, cycle);
        end
        if (jobs_idle !== (accepted == made)) begin
            errors++;
            $display("ERROR jobs_idle %b with %0d open jobs at cycle %0d", jobs_idle, accepted - made, cycle);
        end

        // Report taken
        if (job_done_valid && job_done_ready) begin
            if (reports.size() == 0) begin
                errors++;
                $display("ERROR report with none expected at cycle %0d", cycle);
            end else begin
                if ({job_done_pair, job_done_status, job_done_stamp} !== reports[0]) begin
                    errors++;
                    $display("ERROR report %h %b %h, expected %h at cycle %0d", job_done_pair, job_done_status,
                             job_done_stamp, reports[0], cycle);
                end
                void'(reports.pop_front());
                reports_checked++;
            end
            taken <= taken + 1;
        end

        // Jobs accepted and reports made, as the job control registers them
        if (job_accepted)
            accepted <= accepted + 1;
        if (message_sent && message_job)
            made <= made + 1;
    end

    // Default pulses
    job_cmd_valid  <= 1'b0;
    engine_started <= 1'b0;
    message_sent   <= 1'b0;
    message_job    <= 1'b0;
    job_done_ready <= $urandom_range(99) < done_ready_percent;

    // Engine and output link
    // A job's last beat leaves only with report space, and never within two
    // cycles of the previous one, as the output link ensures.
    if (traffic && started < open_pair.size() && $urandom_range(99) < 30) begin
        engine_started <= 1'b1;
        job_pair       <= open_pair[started];
        started++;
    end else if (traffic && started > 0 && report_space && cycle - last_message > 3
                 && edges_since_tick > 5 && tick_seen && $urandom_range(99) < result_percent) begin
        logic [7:0] pair;
        pair = open_pair.pop_front();
        message_sent <= 1'b1;
        message_job  <= 1'b1;
        reports.push_back({pair, repeated[pair], open_error.pop_front(), 16'(hop), coarse_cycles(edges_since_tick)});
        commanded[pair] = 1'b0;
        repeated[pair]  = 1'b0;
        quiet[pair]     = 4;
        started--;
        last_message = cycle;
    end else if (traffic && $urandom_range(99) < 2) begin
        message_sent <= 1'b1;
    end

    // Scheduler
    // The job control takes a command two edges after it is driven, one edge
    // later than a result, so the model applies it one edge late.
    if (command_pending) begin
        if (commanded[command_pending_pair])
            repeated[command_pending_pair] = 1'b1;
        else
            commanded[command_pending_pair] = 1'b1;
        command_pending = 1'b0;
    end
    if (traffic && $urandom_range(99) < command_percent) begin
        logic [7:0] pair;
        pair = 8'($urandom_range(15));
        job_cmd_valid <= 1'b1;
        job_cmd_pair  <= pair;
        command_pending      = 1'b1;
        command_pending_pair = pair;
        quiet[pair] = 5;
    end
end

// Ingest
// A header waits until its pair has been quiet, then the answer is taken two
// cycles after header_pair settles.
initial begin
    forever begin
        logic [7:0] pair;
        logic       expected;
        @(posedge clk);
        if (traffic && open_pair.size() < 3 && $urandom_range(99) < 20) begin
            pair = 8'($urandom_range(15));
            header_pair <= pair;
            @(posedge clk);
            @(posedge clk);
            @(posedge clk);
            expected = commanded[pair] && !is_open(pair);
            if (quiet[pair] == 0 && traffic) begin
                if (header_commanded !== expected) begin
                    errors++;
                    $display("ERROR header_commanded %b for pair %0d, expected %b at cycle %0d",
                             header_commanded, pair, expected, cycle);
                end
                if (expected) begin
                    job_accepted <= 1'b1;
                    open_pair.push_back(pair);
                    open_error.push_back(1'b0);
                    quiet[pair] = 4;
                    @(posedge clk);
                    job_accepted <= 1'b0;
                    repeat ($urandom_range(2, 20)) @(posedge clk);
                    if ($urandom_range(3) == 0 && open_pair.size() > 0 && open_pair[$] == pair) begin
                        job_error <= 1'b1;
                        open_error[$] = 1'b1;
                        @(posedge clk);
                        job_error <= 1'b0;
                    end
                end
            end
        end
    end
end

task automatic raise_tick();
    @(posedge clk);
    #0.1 ref_tick = 1'b1;
    edges_since_tick = 0;
    tick_pending = 1'b1;
    tick_seen = 1'b1;
    repeat (20) @(posedge clk);
    #0.3 ref_tick = 1'b0;
endtask

// Tick at the end of reset
// rst_n is first sampled high at edge P. The tick is first sampled high at
// edge P + lead and held for 100 edges. Ticks from P + 3 on are counted like
// any other, earlier ones are not, so the stamps of the reports that follow
// read hop 1 and count from the tick, or hop 0 and count from edge P. The
// model is cleared in reset, ahead of the earliest tick.
// +tick_case_wrong=N inverts the expectation of case N, which must then fail.
int tick_case_wrong = 0;

task automatic tick_at_release(input int number, input int lead, input bit counted);
    int errors_before;
    int checked_before;
    if (number == tick_case_wrong)
        counted = !counted;
    traffic = 1'b0;
    repeat (300) @(posedge clk);
    errors_before = errors;
    checked_before = reports_checked;
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    model_reset();
    tick_seen = 1'b1;
    fork
        begin
            repeat (4) @(posedge clk);
            #0.2 rst_n = 1'b1;
            @(posedge clk);
            if (!counted) begin
                #0.1 edges_since_tick = 0;
            end
        end
        begin
            repeat (4 + lead) @(posedge clk);
            #0.1 ref_tick = 1'b1;
            if (counted) begin
                edges_since_tick = 0;
                tick_pending = 1'b1;
            end
            repeat (100) @(posedge clk);
            #0.3 ref_tick = 1'b0;
        end
    join
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    traffic = 1'b0;
    repeat (200) @(posedge clk);
    $display("NOTE tick case %0d: tick sampled from edge P %0s %0d, %0s, hop %0d, %0d reports", number,
             (lead < 0) ? "-" : "+", (lead < 0) ? -lead : lead, counted ? "counted" : "not counted", hop,
             reports_checked - checked_before);
    if (reports_checked - checked_before < 20) begin
        errors++;
        $display("ERROR tick case %0d: only %0d reports", number, reports_checked - checked_before);
    end
    if (errors != errors_before)
        $display("ERROR tick case %0d: %0d errors", number, errors - errors_before);
endtask

task automatic pulse_reset();
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    wait (reset[0] == 1'b1);
    traffic = 1'b0;
    wait (reset[0] == 1'b0);
    model_reset();
    tick_seen = 1'b0;
endtask

initial begin
    model_reset();
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait (reset[0] == 1'b0);
    raise_tick();

    // Traffic with ticks
    traffic = 1'b1;
    for (int round = 0; round < 40; round++) begin
        done_ready_percent = (round % 4 == 0) ? 2 : 60;
        repeat ($urandom_range(300, 3000)) @(posedge clk);
        raise_tick();
    end

    // Reset in mid-traffic, then a command in the first cycle
    pulse_reset();
    job_cmd_valid <= 1'b1;
    job_cmd_pair  <= 8'd3;
    commanded[3] = 1'b1;
    quiet[3] = 5;
    raise_tick();
    traffic = 1'b1;
    repeat (5000) @(posedge clk);

    // Ticks on both sides of the end of reset
    void'($value$plusargs("tick_case_wrong=%d", tick_case_wrong));
    done_ready_percent = 60;
    result_percent = 20;
    tick_at_release(1, -3, 1'b0);
    tick_at_release(2, 2, 1'b0);
    tick_at_release(3, 3, 1'b1);
    tick_at_release(4, 6, 1'b1);
    result_percent = 5;
    if (tick_case_wrong != 0) begin
        if (errors == 0)
            $display("PASS jobctl: tick case %0d inverted and not caught", tick_case_wrong);
        else
            $fatal(1, "FAIL jobctl: %0d errors with tick case %0d inverted", errors, tick_case_wrong);
        $finish;
    end

    // Saturating cycle stamp
    traffic = 1'b0;
    repeat (200) @(posedge clk);
    done_ready_percent = 100;
    repeat (32'h400000 + 1000) @(posedge clk);
    traffic = 1'b1;
    command_percent = 30;
    result_percent = 50;
    repeat (3000) @(posedge clk);

    // Drain
    traffic = 1'b0;
    repeat (100) @(posedge clk);
    if (reports.size() != 0) begin
        errors++;
        $display("ERROR %0d reports never came", reports.size());
    end
    if (reports_checked < 200) begin
        errors++;
        $display("ERROR only %0d reports checked", reports_checked);
    end

    if (errors == 0)
        $display("PASS jobctl: %0d reports, %0d hops", reports_checked, hop);
    else
        $fatal(1, "FAIL jobctl: %0d errors", errors);
    $finish;
end

endmodule
