// Behavioral stand-in for the kit's ICG cell in unit tests
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

logic open_latch;

always_latch begin
    if (!CLK)
        open_latch = ENA | SE;
end

assign GCLK = CLK & open_latch;

endmodule
