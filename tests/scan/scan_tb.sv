// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps
module scan_tb;

localparam int CHAINS = 16;
localparam int HISTORY = 8192;
localparam int EXTRA = 64;

logic         clk = 1'b0;
logic         scan_en = 1'b1;
logic [15:0]  scan_in = '0;
logic [15:0]  scan_out;
logic         fs_in_ready;
logic         fs_out_valid;
logic         fs_out_last;
logic [127:0] fs_out_data;
logic         job_cmd_ready;
logic         job_done_valid;
logic [7:0]   job_done_pair;
logic [1:0]   job_done_status;
logic [31:0]  job_done_stamp;

always #5 clk = ~clk;

// Functional inputs are held still, since with scan_en high every flop takes its scan input.
upmixer dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .ref_tick        (1'b0),
    .fs_in_valid     (1'b0),
    .fs_in_ready     (fs_in_ready),
    .fs_in_last      (1'b0),
    .fs_in_data      ('0),
    .fs_out_valid    (fs_out_valid),
    .fs_out_ready    (1'b0),
    .fs_out_last     (fs_out_last),
    .fs_out_data     (fs_out_data),
    .job_cmd_valid   (1'b0),
    .job_cmd_ready   (job_cmd_ready),
    .job_cmd_pair    ('0),
    .job_done_valid  (job_done_valid),
    .job_done_ready  (1'b0),
    .job_done_pair   (job_done_pair),
    .job_done_status (job_done_status),
    .job_done_stamp  (job_done_stamp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
);

// Chain description
// Two lines a chain in hex, its length and then 1 where it inverts.
logic [31:0] description [2*CHAINS];
int          length [CHAINS];
logic        inverts [CHAINS];
int          longest = 0;
string       file;

initial begin
    if (!$value$plusargs("chains=%s", file))
        $fatal(1, "SCAN FAIL no +chains= file given");
    for (int c = 0; c < 2 * CHAINS; c++)
        description[c] = 'x;
    $readmemh(file, description);
    for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(description[2*c]) || $isunknown(description[2*c+1]))
            $fatal(1, "SCAN FAIL chain %0d missing from %s", c, file);
        length[c] = description[2*c];
        inverts[c] = description[2*c+1][0];
        if (length[c] < 1 || length[c] + EXTRA >= HISTORY)
            $fatal(1, "SCAN FAIL chain %0d has length %0d", c, length[c]);
        if (length[c] > longest)
            longest = length[c];
    end
end

// Pattern source
// One xorshift generator a chain keeps the streams apart and repeatable in any simulator.
logic [31:0] state [CHAINS];
logic        history [CHAINS][HISTORY];
int          cycle = 0;
int          checked [CHAINS];
int          mismatches [CHAINS];
int          failures = 0;

function automatic logic [31:0] advance(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
endfunction

initial begin
    for (int c = 0; c < CHAINS; c++) begin
        state[c] = 32'h9E3779B9 * (c + 1);
        checked[c] = 0;
        mismatches[c] = 0;
    end
end

// Compare and drive
// On the falling edge scan_out holds the chain's last flop after the previous rising edge, so
// the bit that entered at rising edge k leaves at the falling edge after rising edge k + length - 1.
always @(negedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
            logic expected;
            expected = history[c][(cycle - length[c]) % HISTORY] ^ inverts[c];
            checked[c]++;
            if (scan_out[c] !== expected) begin
                mismatches[c]++;
                if (mismatches[c] <= 3)
                    $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
        end
        state[c] = advance(state[c]);
        scan_in[c] = state[c][7];
        history[c][cycle % HISTORY] = scan_in[c];
    end
    cycle++;

    if (cycle == 2 * longest + EXTRA) begin
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", c, length[c],
                     inverts[c] ? "inverting" : "not inverting", checked[c], mismatches[c]);
            if (mismatches[c] != 0 || checked[c] < length[c] + EXTRA)
                failures++;
        end
        if (failures != 0)
            $fatal(1, "SCAN FAIL %0d of %0d chains broken", failures, CHAINS);
        $display("SCAN PASS %0d chains", CHAINS);
        $finish;
    end
end

endmodule
