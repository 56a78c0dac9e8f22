// Four-state reset check of the control outputs
`timescale 1ns / 1ps
module xprop_tb;

localparam int RESET_LOW_CYCLES = 8;
localparam int RESET_DELAY = 4;
localparam int SETTLE_CYCLES = 40;
localparam int ANSWER_LIMIT = 400;
localparam logic [3:0] TYPE_READ = 4'h3;
localparam logic [15:0] READ_ADDRESS = 16'h0101;
localparam logic [15:0] READ_COUNT = 16'd3;

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         fs_in_valid = 1'b0;
logic         fs_in_last = 1'bx;
logic [127:0] fs_in_data = 'x;
logic         fs_out_ready = 1'b0;
logic         job_cmd_valid = 1'b0;
logic [7:0]   job_cmd_pair = 'x;
logic         job_done_ready = 1'b0;
wire          fs_in_ready;
wire          fs_out_valid;
wire          fs_out_last;
wire  [127:0] fs_out_data;
wire          job_cmd_ready;
wire          job_done_valid;
wire  [7:0]   job_done_pair;
wire  [1:0]   job_done_status;
wire  [31:0]  job_done_stamp;
wire  [15:0]  scan_out;

always #0.5 clk = ~clk;

// Data inputs stay unknown whenever their valid is low, and every register starts unknown.
upmixer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ref_tick        (1'b0),
    .fs_in_valid     (fs_in_valid),
    .fs_in_ready     (fs_in_ready),
    .fs_in_last      (fs_in_last),
    .fs_in_data      (fs_in_data),
    .fs_out_valid    (fs_out_valid),
    .fs_out_ready    (fs_out_ready),
    .fs_out_last     (fs_out_last),
    .fs_out_data     (fs_out_data),
    .job_cmd_valid   (job_cmd_valid),
    .job_cmd_ready   (job_cmd_ready),
    .job_cmd_pair    (job_cmd_pair),
    .job_done_valid  (job_done_valid),
    .job_done_ready  (job_done_ready),
    .job_done_pair   (job_done_pair),
    .job_done_status (job_done_status),
    .job_done_stamp  (job_done_stamp),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
);

// Edge count
// Sampling on the falling edge sees what the rising edge before it left, in RTL and netlist alike.
int edges = 0;
int reset_first = 1;
int errors = 0;
int failures [string];
int first_edge [string];

always @(posedge clk)
    edges <= edges + 1;

// Each rule prints its first miss, and the summary counts the rest.
function automatic void fail(input string rule, input string detail = "");
    errors++;
    if (!failures.exists(rule)) begin
        failures[rule] = 0;
        first_edge[rule] = edges;
        $display("ERROR edge %0d: %s %s", edges, rule, detail);
    end
    failures[rule]++;
endfunction

// The RTL ties scan_out low, and a stitched netlist drives it from each chain's last flop.
logic stitched;

initial stitched = $test$plusargs("stitched");

// Pin checks
// The internal reset acts at the fifth edge that samples rst_n low. From the edge before it the
// pins show reset, and they stay so until the fourth edge after rst_n rises.
logic in_reset;
logic released;

always @(negedge clk) begin
    in_reset = edges >= reset_first + RESET_DELAY - 1 && edges <= reset_first + RESET_LOW_CYCLES + RESET_DELAY - 2;
    released = edges > reset_first + RESET_LOW_CYCLES + RESET_DELAY - 2;

    if (edges >= RESET_DELAY) begin
        if ($isunknown(fs_in_ready))
            fail("fs_in_ready unknown");
        if ($isunknown(fs_out_valid))
            fail("fs_out_valid unknown");
        if ($isunknown(fs_out_last))
            fail("fs_out_last unknown");
        if ($isunknown(job_cmd_ready))
            fail("job_cmd_ready unknown");
        if ($isunknown(job_done_valid))
            fail("job_done_valid unknown");
        // In a stitched netlist scan_out shows the last flop of a chain, which holds
        // datapath state without a reset, so it is a test output and not checked here.
        if (!stitched && $isunknown(scan_out))
            fail("scan_out unknown", $sformatf("%b", scan_out));
    end

    if (in_reset) begin
        if (fs_in_ready !== 1'b0)
            fail("fs_in_ready not low in reset", $sformatf("%b", fs_in_ready));
        if (fs_out_valid !== 1'b0)
            fail("fs_out_valid not low in reset", $sformatf("%b", fs_out_valid));
        if (job_cmd_ready !== 1'b0)
            fail("job_cmd_ready not low in reset", $sformatf("%b", job_cmd_ready));
        if (job_done_valid !== 1'b0)
            fail("job_done_valid not low in reset", $sformatf("%b", job_done_valid));
    end

    if (!stitched && edges >= RESET_DELAY && scan_out !== 16'd0)
        fail("scan_out not low in function", $sformatf("%h", scan_out));

    if (released) begin
        if (job_cmd_ready !== 1'b1)
            fail("job_cmd_ready not high after reset", $sformatf("%b", job_cmd_ready));
        if (job_done_valid !== 1'b0)
            fail("job_done_valid not low with no job", $sformatf("%b", job_done_valid));
    end

    if (fs_out_valid === 1'b1 && $isunknown({fs_out_last, fs_out_data}))
        fail("fs_out beat unknown under valid");
end

// Stimulus
task automatic reset_pulse;
    @(negedge clk);
    rst_n = 1'b0;
    reset_first = edges + 1;
    repeat (RESET_LOW_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DELAY + SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (fs_in_ready !== 1'b1)
        fail("fs_in_ready not high while idle after reset", $sformatf("%b", fs_in_ready));
    if (fs_out_valid !== 1'b0)
        fail("fs_out_valid not low while idle after reset", $sformatf("%b", fs_out_valid));
endtask

task automatic send_read;
    fs_in_valid = 1'b1;
    fs_in_last = 1'b1;
    fs_in_data = '0;
    fs_in_data[127:124] = TYPE_READ;
    fs_in_data[31:16] = READ_COUNT;
    fs_in_data[15:0] = READ_ADDRESS;
    do
        @(posedge clk);
    while (fs_in_ready !== 1'b1);
    @(negedge clk);
    fs_in_valid = 1'b0;
    fs_in_last = 1'bx;
    fs_in_data = 'x;
endtask

// The answer is the header and the error counter, hop shift and cross-bin shift at their reset values.
task automatic take_answer;
    logic [31:0] expected [3];
    int          beats;
    int          waited;
    expected = '{32'd0, 32'd2, 32'd2};
    beats = 0;
    waited = 0;
    fs_out_ready = 1'b1;
    while (beats < 1 + READ_COUNT && waited < ANSWER_LIMIT) begin
        @(posedge clk);
        waited++;
        if (fs_out_valid === 1'b1) begin
            if (beats == 0 && fs_out_data[127:124] !== TYPE_READ)
                fail("answer header not a read", $sformatf("%h", fs_out_data));
            if (beats > 0 && fs_out_data !== {96'd0, expected[beats-1]})
                fail("answer word not its reset value", $sformatf("word %0d is %h, expected %h", beats - 1, fs_out_data, expected[beats-1]));
            if (fs_out_last !== (beats == READ_COUNT))
                fail("answer last flag wrong", $sformatf("beat %0d last %b", beats, fs_out_last));
            beats++;
        end
    end
    @(negedge clk);
    fs_out_ready = 1'b0;
    if (beats != 1 + READ_COUNT)
        fail("answer incomplete", $sformatf("%0d of %0d beats after %0d cycles", beats, 1 + READ_COUNT, waited));
    else
        $display("edge %0d: read answer of %0d beats taken", edges, beats);
endtask

// Power-up reset from unknown, a read, a reset while an answer is held back, and a read again
initial begin
    reset_first = 1;
    repeat (RESET_LOW_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DELAY + SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (fs_in_ready !== 1'b1)
        fail("fs_in_ready not high while idle after reset", $sformatf("%b", fs_in_ready));

    send_read();
    take_answer();

    send_read();
    repeat (20) @(posedge clk);
    if (fs_out_valid !== 1'b1)
        fail("held answer not offered before the second reset");
    // No report waits, so an unknown job_done_ready must not reach any pin.
    job_done_ready = 1'bx;
    reset_pulse();
    job_done_ready = 1'b1;

    send_read();
    take_answer();
    repeat (SETTLE_CYCLES) @(posedge clk);

    foreach (failures[rule])
        $display("rule '%s' missed at %0d edges from edge %0d", rule, failures[rule], first_edge[rule]);
    if (errors != 0)
        $fatal(1, "XPROP FAIL %0d misses of %0d rules", errors, failures.num());
    $display("XPROP PASS %0d edges, two resets of %0d cycles", edges, RESET_LOW_CYCLES);
    $finish;
end

endmodule
