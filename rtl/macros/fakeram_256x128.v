// Simulation model of the fakeram_256x128 single-port macro
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [127:0] wd_in,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire         ce_in,
    input  wire         clk
);

reg [127:0] memory [0:255];

// A write cycle reads the word it replaces. With ce_in low the output holds.
always @(posedge clk) begin
    if (ce_in) begin
        rd_out <= memory[addr_in];
        if (we_in)
            memory[addr_in] <= wd_in;
    end
end

endmodule
