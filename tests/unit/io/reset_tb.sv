// Reset tree delays and the clock gate's enable, test enable and reset
`timescale 1ns / 1ps
module reset_tb;

logic       clk = 1'b0;
logic       rst_n = 1'b1;
logic       port_reset;
logic [2:0] reset;
logic       enable = 1'b0;
logic       test_enable = 1'b0;
logic       gated_clock;

always #0.444 clk = ~clk;

umx_reset #(.BRANCHES(3)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
);

umx_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .reset       (reset[0]),
    .gated_clock (gated_clock)
);

int   errors = 0;
int   cycle = 0;
logic history [8];
int   low_count = 0;
int   pulses_checked = 0;

// Delay model
// The pin sampled at edge k reaches port_reset at edge k+2 and the branches
// at edge k+3.
always @(posedge clk) begin
    if (cycle > 6) begin
        if (port_reset !== !history[2] || reset !== {3{!history[3]}}) begin
            errors++;
            $display("ERROR cycle %0d: port_reset %b reset %b, rst_n three and four edges back %b %b",
                     cycle, port_reset, reset, history[2], history[3]);
        end
    end
    for (int i = 7; i > 0; i--)
        history[i] <= history[i-1];
    history[0] <= rst_n;
    cycle <= cycle + 1;
end

// Clock gate
int   clock_edges = 0;
int   gated_edges = 0;
int   expected_edges = 0;

always @(posedge clk) begin
    clock_edges++;
    if (enable || test_enable || reset[0])
        expected_edges++;
end

always @(posedge gated_clock)
    gated_edges++;

always @(negedge clk) begin
    #0.01;
    if (gated_clock) begin
        errors++;
        $display("ERROR gated clock high while clk is low");
    end
end

initial begin
    // Random pulses of rst_n at random offsets in the cycle
    repeat (12) @(posedge clk);
    for (int i = 0; i < 400; i++) begin
        #(0.05 + 0.8 * $urandom_range(100) / 100.0);
        rst_n = 1'b0;
        repeat ($urandom_range(1, 20)) @(posedge clk);
        #(0.05 + 0.8 * $urandom_range(100) / 100.0);
        rst_n = 1'b1;
        pulses_checked++;
        repeat ($urandom_range(1, 30)) @(posedge clk);
    end

    // Minimum pulse of eight cycles
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.01;
    if (!reset[0]) begin
        errors++;
        $display("ERROR reset not asserted four edges after rst_n fell");
    end
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.01;
    if (!reset[0]) begin
        errors++;
        $display("ERROR reset released early");
    end
    @(posedge clk);
    #0.01;
    if (reset[0]) begin
        errors++;
        $display("ERROR reset not released four edges after rst_n rose");
    end

    // Gate enable changes in both clock phases
    for (int i = 0; i < 2000; i++) begin
        #(0.1 + 0.7 * $urandom_range(100) / 100.0);
        enable = $urandom_range(1);
        test_enable = $urandom_range(9) == 0;
        if ($urandom_range(50) == 0)
            rst_n = !rst_n;
    end
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (gated_edges != expected_edges) begin
        errors++;
        $display("ERROR %0d gated edges, expected %0d of %0d", gated_edges, expected_edges, clock_edges);
    end

    if (errors == 0)
        $display("PASS reset: %0d pulses, %0d gated edges", pulses_checked, gated_edges);
    else
        $fatal(1, "FAIL reset: %0d errors", errors);
    $finish;
end

endmodule
