// Unit testbench of the transform engine with stand-ins for its neighbours
module fft_tb;

parameter int LANES = 2;
parameter int SETS = 4;
parameter int RUNS = 6;

logic clk = 1'b0;
logic reset = 1'b1;
longint cycle = 0;
int errors = 0;

always #1 clk = !clk;

always_ff @(posedge clk)
    cycle <= cycle + 1;

// Engine
logic         job_available;
logic [7:0]   job_pair;
logic         context_complete;
logic         tail_complete;
logic [63:0]  frame_data_low;
logic [63:0]  frame_data_high;
logic         job_take;
logic         frame_read;
logic [7:0]   frame_address;
logic         frame_release;
logic         context_read;
logic [7:0]   context_address;
logic         context_release;
logic         pass_valid;
logic         pass_second;
logic [8:0]   pass_bin;
logic [63:0]  pass_front;
logic [63:0]  pass_back;
logic         spectrum_valid;
logic         spectrum_second;
logic [8:0]   spectrum_bin;
logic [63:0]  spectrum_front;
logic [63:0]  spectrum_back;
logic [63:0]  center_front;
logic [63:0]  center_back;
logic         drain_valid;
logic [1:0]   drain_transform;
logic [7:0]   drain_sample;
logic [63:0]  drain_first;
logic [63:0]  drain_second;
logic         readout_start;
logic         readout_done;
logic         beat_valid;
logic         beat_last;
logic [7:0]   beat_job;
logic [127:0] beat_data;
logic [5:0]   out_space;
logic         engine_started;
logic         report_space;

umx_fft #(
    .LANES (LANES)
) u_dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .job_available    (job_available),
    .job_pair         (job_pair),
    .context_complete (context_complete),
    .tail_complete    (tail_complete),
    .frame_data_low   (frame_data_low),
    .frame_data_high  (frame_data_high),
    .job_take         (job_take),
    .frame_read       (frame_read),
    .frame_address    (frame_address),
    .frame_release    (frame_release),
    .context_read     (context_read),
    .context_address  (context_address),
    .context_release  (context_release),
    .pass_valid       (pass_valid),
    .pass_second      (pass_second),
    .pass_bin         (pass_bin),
    .pass_front       (pass_front),
    .pass_back        (pass_back),
    .spectrum_valid   (spectrum_valid),
    .spectrum_second  (spectrum_second),
    .spectrum_bin     (spectrum_bin),
    .spectrum_front   (spectrum_front),
    .spectrum_back    (spectrum_back),
    .center_front     (center_front),
    .center_back      (center_back),
    .drain_valid      (drain_valid),
    .drain_transform  (drain_transform),
    .drain_sample     (drain_sample),
    .drain_first      (drain_first),
    .drain_second     (drain_second),
    .readout_start    (readout_start),
    .readout_done     (readout_done),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_job         (beat_job),
    .beat_data        (beat_data),
    .out_space        (out_space),
    .engine_started   (engine_started),
    .report_space     (report_space)
);

// Vectors
logic [63:0] frame_low [SETS * 256];
logic [63:0] frame_high [SETS * 256];
logic [63:0] spectrum [SETS * 512];
logic [63:0] steer [SETS * 257 * 6];
logic [63:0] drained [SETS * 1536];

string folder;
int steer_latency = 17;
int readout_cycles = 300;
int tail_delay = 0;
int context_delay = 0;
int throttle = 0;
longint inject_conflict = 0;

initial begin
    if (!$value$plusargs("vectors=%s", folder))
        $fatal(1, "no +vectors folder");
    void'($value$plusargs("steer_latency=%d", steer_latency));
    void'($value$plusargs("readout_cycles=%d", readout_cycles));
    void'($value$plusargs("tail_delay=%d", tail_delay));
    void'($value$plusargs("context_delay=%d", context_delay));
    void'($value$plusargs("throttle=%d", throttle));
    void'($value$plusargs("inject_conflict=%d", inject_conflict));
    $readmemh({folder, "/low.hex"}, frame_low);
    $readmemh({folder, "/high.hex"}, frame_high);
    $readmemh({folder, "/spectrum.hex"}, spectrum);
    $readmemh({folder, "/steer.hex"}, steer);
    $readmemh({folder, "/drain.hex"}, drained);
end

task automatic fail(input string message);
    errors++;
    if (errors <= 20)
        $display("ERROR cycle %0d: %s", cycle, message);
endtask

// Reset
always_ff @(posedge clk)
    if (cycle == 5)
        reset <= 1'b0;

// Jobs and ingest stand-in. The next frame becomes available once the ingest
// has rewritten the frame store after the release, one point a cycle.
int taken = 0;
int frame_owner = 0;
int rewrite_left = 0;
longint take_cycle [RUNS];
logic frame_owned = 1'b0;
logic context_owned = 1'b0;

assign job_pair = 8'(taken * 37 + 5);
assign job_available = !reset && taken < RUNS && rewrite_left == 0 && !frame_owned;
assign context_complete = taken > 0 && cycle - take_cycle[taken - 1] >= context_delay;
assign tail_complete = taken > 0 && cycle - take_cycle[taken - 1] >= tail_delay;
assign report_space = 1'b1;

always_ff @(posedge clk) begin
    if (rewrite_left > 0)
        rewrite_left <= rewrite_left - 1;
    if (job_take) begin
        if (!job_available)
            fail("job_take without job_available");
        if (!engine_started)
            fail("engine_started does not come with job_take");
        take_cycle[taken] <= cycle;
        taken <= taken + 1;
        frame_owned <= 1'b1;
        context_owned <= 1'b1;
    end else if (engine_started) begin
        fail("engine_started without job_take");
    end
    if (frame_release) begin
        if (!frame_owned)
            fail("frame_release while the frame is not held");
        frame_owned <= 1'b0;
        rewrite_left <= 512;
    end
    if (context_release) begin
        if (!context_owned)
            fail("context_release while the context is not held");
        context_owned <= 1'b0;
    end
    if (frame_read && !frame_owned && !job_take)
        fail("frame store read after its release, beside an ingest write");
    if (context_read && !context_owned)
        fail("context memory read after its release, beside an ingest write");
end

// Frame store, data two cycles after the request
logic       frame_pending;
logic [7:0] frame_pending_address;

always_ff @(posedge clk) begin
    frame_pending <= frame_read;
    frame_pending_address <= frame_address;
    if (frame_pending) begin
        frame_data_low <= frame_low[256 * ((taken - 1) % SETS) + int'(frame_pending_address)];
        frame_data_high <= frame_high[256 * ((taken - 1) % SETS) + int'(frame_pending_address)];
    end
end

// Context reads must line up with pass 1
logic       context_pending [2];
logic [7:0] context_pending_address [2];

always_ff @(posedge clk) begin
    context_pending[0] <= context_read;
    context_pending_address[0] <= context_address;
    context_pending[1] <= context_pending[0];
    context_pending_address[1] <= context_pending_address[0];
    if (pass_valid && !pass_second && pass_bin < 256) begin
        if (!context_pending[1] || context_pending_address[1] != pass_bin[7:0])
            fail($sformatf("context word of bin %0d is not on context_data with its pass", pass_bin));
    end else if (context_pending[1]) begin
        fail("context word arrives without its pass bin");
    end
end

// Output space, history for the issue check
logic [5:0] space_history [8];

always_ff @(posedge clk) begin
    if (throttle == 0)
        out_space <= 6'd16;
    else if (cycle % 7 == 0)
        out_space <= 6'($urandom_range(16, 6));
    space_history[0] <= out_space;
    for (int i = 1; i < 8; i++)
        space_history[i] <= space_history[i - 1];
end

// Statistics and steering stand-in
int pass_job = 0;
int pass_expected_bin = 0;
logic pass_expected_second = 1'b0;
logic header_seen [RUNS];
int readouts_done = 0;

localparam int DELAY = 64;
logic       delay_valid [DELAY];
logic       delay_second [DELAY];
logic [8:0] delay_bin [DELAY];
int         delay_job [DELAY];

always_ff @(posedge clk) begin
    if (pass_valid) begin
        int s;
        s = pass_job % SETS;
        if (pass_second != pass_expected_second || pass_bin != 9'(pass_expected_bin))
            fail($sformatf("pass order: bin %0d second %0d, expected bin %0d second %0d", pass_bin, pass_second, pass_expected_bin, pass_expected_second));
        if (pass_front != spectrum[512 * s + int'(pass_bin)])
            fail($sformatf("job %0d pass %0d X[%0d] = %h, expected %h", pass_job, pass_second + 1, pass_bin, pass_front, spectrum[512 * s + int'(pass_bin)]));
        if (pass_back != spectrum[512 * s + (512 - int'(pass_bin)) % 512])
            fail($sformatf("job %0d pass %0d X[512-%0d] = %h, expected %h", pass_job, pass_second + 1, pass_bin, pass_back, spectrum[512 * s + (512 - int'(pass_bin)) % 512]));
        if (!pass_second && pass_bin == 0 && !header_seen[pass_job])
            fail("pass 1 starts before the job header");
        if (space_history[2] < 12)
            fail("pass bin issued with out_space below 12");
        if (pass_bin == 256) begin
            pass_expected_bin <= 0;
            pass_expected_second <= !pass_expected_second;
            if (pass_second)
                pass_job <= pass_job + 1;
        end else begin
            pass_expected_bin <= pass_expected_bin + 1;
        end
    end

    delay_valid[0] <= pass_valid;
    delay_second[0] <= pass_second;
    delay_bin[0] <= pass_bin;
    delay_job[0] <= pass_job;
    for (int i = 1; i < DELAY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
        delay_second[i] <= delay_second[i - 1];
        delay_bin[i] <= delay_bin[i - 1];
        delay_job[i] <= delay_job[i - 1];
    end
end

always_comb begin
    int s;
    int line;
    s = delay_job[steer_latency - 1] % SETS;
    line = 6 * (257 * s + int'(delay_bin[steer_latency - 1]));
    spectrum_valid = !reset && delay_valid[steer_latency - 1];
    spectrum_second = delay_second[steer_latency - 1];
    spectrum_bin = delay_bin[steer_latency - 1];
    spectrum_front = delay_second[steer_latency - 1] ? steer[line + 2] : steer[line];
    spectrum_back = delay_second[steer_latency - 1] ? steer[line + 3] : steer[line + 1];
    center_front = delay_second[steer_latency - 1] ? steer[line + 4] : 64'd0;
    center_back = delay_second[steer_latency - 1] ? steer[line + 5] : 64'd0;
end

// Overlap-add stand-in
int drain_job = 0;
int drain_expected_transform = 1;
int drain_expected_sample = 0;
int drains = 0;
int readout_wait = 0;
logic readout_owed = 1'b0;
longint finish_cycle [RUNS];

always_ff @(posedge clk) begin
    readout_done <= 1'b0;
    if (drain_valid) begin
        int s;
        int line;
        s = drain_job % SETS;
        line = 2 * (768 * s + 256 * (int'(drain_transform) - 1) + int'(drain_sample));
        drains++;
        if (int'(drain_transform) != drain_expected_transform || int'(drain_sample) != drain_expected_sample)
            fail($sformatf("drain order: transform %0d sample %0d, expected %0d %0d", drain_transform, drain_sample, drain_expected_transform, drain_expected_sample));
        if (drain_transform == 1 && !tail_complete)
            fail("D1 runs before tail_complete");
        if (space_history[6] < 12)
            fail("drain issued with out_space below 12");
        if (drain_first != drained[line] || drain_second != drained[line + 1])
            fail($sformatf("job %0d y%0d[%0d] = %h %h, expected %h %h", drain_job, drain_transform, drain_sample, drain_first, drain_second, drained[line], drained[line + 1]));
        if (drain_expected_sample == 255) begin
            drain_expected_sample <= 0;
            drain_expected_transform <= drain_expected_transform == 3 ? 1 : drain_expected_transform + 1;
            if (drain_expected_transform == 3) begin
                drain_job <= drain_job + 1;
                finish_cycle[drain_job] <= cycle;
            end
        end else begin
            drain_expected_sample <= drain_expected_sample + 1;
        end
    end
    if (readout_start) begin
        if (readout_owed || readouts_done >= drain_job)
            fail("readout_start before the last drain of its job");
        readout_owed <= 1'b1;
        readout_wait <= readout_cycles;
    end else if (readout_owed) begin
        if (readout_wait == 0) begin
            readout_done <= 1'b1;
            readout_owed <= 1'b0;
            readouts_done <= readouts_done + 1;
        end else begin
            readout_wait <= readout_wait - 1;
        end
    end
end

// Header beats
int headers = 0;

always_ff @(posedge clk) begin
    if (beat_valid) begin
        if (beat_data != {4'd1, 116'd0, 8'(headers * 37 + 5)} || beat_job != 8'(headers * 37 + 5) || beat_last)
            fail($sformatf("header beat %h for job %0d", beat_data, headers));
        if (readouts_done < headers)
            fail("job header before the previous job's readout_done");
        header_seen[headers] <= 1'b1;
        headers <= headers + 1;
    end else if (beat_job != 8'd0 || beat_data != 128'd0 || beat_last) begin
        fail("beat bus not idle between beats");
    end
end

// Bank port check, seen to fail with +inject_conflict
always @(negedge clk) begin
    if (inject_conflict != 0 && cycle == inject_conflict)
        force u_dut.read_select[0] = 4'b0011;
    else if (inject_conflict != 0 && cycle == inject_conflict + 2)
        release u_dut.read_select[0];
end

// Finish
initial begin
    for (int i = 0; i < RUNS; i++)
        header_seen[i] = 1'b0;
    wait (readouts_done == RUNS || cycle > 200000);
    repeat (10) @(posedge clk);
    if (readouts_done != RUNS)
        fail($sformatf("only %0d of %0d jobs finished", readouts_done, RUNS));
    if (drains != 768 * RUNS)
        fail($sformatf("%0d drained butterflies, expected %0d", drains, 768 * RUNS));
    for (int i = 1; i < RUNS; i++)
        $display("job %0d: %0d cycles from the previous job's start", i, take_cycle[i] - take_cycle[i - 1]);
    $display("job 0: %0d cycles from start to its last drain", finish_cycle[0] - take_cycle[0]);
    $display("LANES %0d steady state: %0d cycles per job", LANES, take_cycle[RUNS - 1] - take_cycle[RUNS - 2]);
    if (errors == 0)
        $display("PASS fft unit test, LANES %0d, %0d jobs", LANES, RUNS);
    else
        $display("FAIL fft unit test, LANES %0d, %0d errors", LANES, errors);
    $finish;
end

final begin
    if (errors != 0)
        $fatal(1, "fft unit test failed");
end

endmodule
