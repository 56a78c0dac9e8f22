// Statistics and steering units against the reference model's vectors
module stats_tb;

int steer_latency    = 9;
int spectrum_latency = 17;
int beat_latency     = 7;
localparam int MAX_CYCLES       = 8192;
localparam int MAX_BINS         = 4096;
localparam int MAX_JOBS         = 16;

logic clk = 1'b0;
logic reset = 1'b1;

always #1 clk = ~clk;

// Vectors
logic [207:0]  stimulus [0:MAX_CYCLES-1];
logic [1319:0] configs [0:MAX_JOBS-1];
logic [127:0]  beats [0:MAX_BINS-1];
logic [191:0]  steers [0:MAX_BINS-1];
logic [259:0]  spectra [0:MAX_BINS-1];
int            cycles;
int            beat_count;
int            bin_count;
int            job_count;
string         folder;

// Unit inputs
logic [1319:0] config_word;
logic [207:0]  line;
logic         pass_valid;
logic         pass_second;
logic [8:0]   pass_bin;
logic [63:0]  pass_front;
logic [63:0]  pass_back;
logic [63:0]  context_data;

assign config_word  = configs[line[206:203]];
assign context_data = line[63:0];
assign pass_back    = line[127:64];
assign pass_front   = line[191:128];
assign pass_bin     = line[200:192];
assign pass_second  = line[201];
assign pass_valid   = line[202] & ~reset;

// Units
logic         context_beat_valid;
logic [127:0] context_beat;
logic         steer_valid;
logic         steer_second;
logic [8:0]   steer_bin;
logic [63:0]  steer_stats;
logic [63:0]  steer_left;
logic [63:0]  steer_right;
logic         spectrum_valid;
logic         spectrum_second;
logic [8:0]   spectrum_bin;
logic [63:0]  spectrum_front;
logic [63:0]  spectrum_back;
logic [63:0]  center_front;
logic [63:0]  center_back;

umx_stats u_stats (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .hop_shift          (config_word[3:0]),
    .bin_shift          (config_word[6:4]),
    .pass_valid         (pass_valid),
    .pass_second        (pass_second),
    .pass_bin           (pass_bin),
    .pass_front         (pass_front),
    .pass_back          (pass_back),
    .context_data       (context_data),
    .context_beat_valid (context_beat_valid),
    .context_beat       (context_beat),
    .steer_valid        (steer_valid),
    .steer_second       (steer_second),
    .steer_bin          (steer_bin),
    .steer_stats        (steer_stats),
    .steer_left         (steer_left),
    .steer_right        (steer_right)
);

umx_steer u_steer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .seeds           (config_word[39:8]),
    .pan_curve       (config_word[999:40]),
    .coherence_curve (config_word[1319:1000]),
    .steer_valid     (steer_valid),
    .steer_second    (steer_second),
    .steer_bin       (steer_bin),
    .steer_stats     (steer_stats),
    .steer_left      (steer_left),
    .steer_right     (steer_right),
    .spectrum_valid  (spectrum_valid),
    .spectrum_second (spectrum_second),
    .spectrum_bin    (spectrum_bin),
    .spectrum_front  (spectrum_front),
    .spectrum_back   (spectrum_back),
    .center_front    (center_front),
    .center_back     (center_back)
);

// Issue times
int cycle;
int index;
int issued [$];
int issued_odd [$];
int steer_issue [$];
int errors;
int beats_seen;
int steers_seen;
int spectra_seen;

task automatic fail(string what);
    errors++;
    if (errors <= 20)
        $display("cycle %0d: %s", cycle, what);
endtask

// Stimulus
initial begin
    int file;
    if (!$value$plusargs("vectors=%s", folder))
        $fatal(1, "no +vectors folder");
    void'($value$plusargs("steer_latency=%d", steer_latency));
    void'($value$plusargs("spectrum_latency=%d", spectrum_latency));
    void'($value$plusargs("beat_latency=%d", beat_latency));
    file = $fopen({folder, "/counts.txt"}, "r");
    if (file == 0)
        $fatal(1, "no counts.txt in %s", folder);
    void'($fscanf(file, "%d %d %d %d", cycles, job_count, beat_count, bin_count));
    $fclose(file);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/config.hex"}, configs);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/steer.hex"}, steers);
    $readmemh({folder, "/spectrum.hex"}, spectra);

    repeat (4) @(negedge clk);
    reset = 1'b0;
    wait (index == cycles);
    repeat (2 * spectrum_latency) @(posedge clk);

    if (beats_seen != beat_count)
        fail($sformatf("%0d context beats, expected %0d", beats_seen, beat_count));
    if (steers_seen != bin_count)
        fail($sformatf("%0d steering bins, expected %0d", steers_seen, bin_count));
    if (spectra_seen != bin_count)
        fail($sformatf("%0d spectrum bins, expected %0d", spectra_seen, bin_count));
    if (errors != 0)
        $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS: %0d context beats, %0d bin words, %0d spectrum bins", beats_seen, steers_seen, spectra_seen);
    $finish;
end

always @(posedge clk) begin
    if (reset) begin
        line  <= '0;
        index <= 0;
    end else if (index < cycles) begin
        line  <= stimulus[index];
        index <= index + 1;
    end else begin
        line <= '0;
    end
end

// Checks
always @(posedge clk) begin
    cycle <= cycle + 1;

    if (pass_valid) begin
        issued.push_back(cycle);
        if (!pass_second && pass_bin[0] && !pass_bin[8])
            issued_odd.push_back(cycle);
    end

    // Single-port memory never sees a read and a write in one cycle
    if (u_stats.memory_store && u_stats.memory_fetch)
        fail("bin memory read and write in one cycle");

    if (context_beat_valid) begin
        if (issued_odd.size() == 0 || cycle - issued_odd.pop_front() != beat_latency)
            fail("context beat latency");
        if (context_beat !== beats[beats_seen])
            fail($sformatf("context beat %0d: %h, expected %h", beats_seen, context_beat, beats[beats_seen]));
        beats_seen <= beats_seen + 1;
    end else if (context_beat !== '0) begin
        fail("context beat bus not zero while idle");
    end

    if (steer_valid) begin
        if (issued.size() == 0 || cycle - issued[0] != steer_latency)
            fail("steering latency");
        steer_issue.push_back(issued.pop_front());
        if ({steer_right, steer_left, steer_stats} !== steers[steers_seen])
            fail($sformatf("bin %0d pass %0d: stats %h left %h right %h, expected %h", steer_bin, steer_second + 1,
                           steer_stats, steer_left, steer_right, steers[steers_seen]));
        steers_seen <= steers_seen + 1;
    end

    if (spectrum_valid) begin
        logic [259:0] expected;
        expected = spectra[spectra_seen];
        if (steer_issue.size() == 0 || cycle - steer_issue.pop_front() != spectrum_latency)
            fail("spectrum latency");
        if (spectrum_front !== expected[63:0])
            fail($sformatf("bin %0d pass %0d front %h, expected %h", spectrum_bin, spectrum_second + 1, spectrum_front, expected[63:0]));
        if (expected[257] && spectrum_back !== expected[127:64])
            fail($sformatf("bin %0d pass %0d back %h, expected %h", spectrum_bin, spectrum_second + 1, spectrum_back, expected[127:64]));
        if (expected[258] && center_front !== expected[191:128])
            fail($sformatf("bin %0d center front %h, expected %h", spectrum_bin, center_front, expected[191:128]));
        if (expected[259] && center_back !== expected[255:192])
            fail($sformatf("bin %0d center back %h, expected %h", spectrum_bin, center_back, expected[255:192]));
        spectra_seen <= spectra_seen + 1;
    end
end

endmodule
