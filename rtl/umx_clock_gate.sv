// Integrated clock gate around the kit's ICG cell
module umx_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic reset,
    output logic gated_clock
);

// Reset opens the gate, because a synchronous reset can't reach registers behind a closed one.
logic cell_enable;

assign cell_enable = enable | reset;

ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
);

endmodule
