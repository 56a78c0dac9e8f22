// Fixed-point statistic to stored float in one register stage
//
// The magnitude's leading one gives the exponent max(0, bitlen - MANTISSA),
// and the mantissa is the magnitude shifted down by it. Powers are never
// negative, so the unsigned form skips the negation.
module umx_stats_encode #(
    parameter int MANTISSA = 10,
    parameter bit SIGNED   = 1'b0,
    localparam int FIELD   = MANTISSA + 6 + (SIGNED ? 1 : 0)
) (
    input  logic             clk,
    input  logic [63:0]      value,
    output logic [FIELD-1:0] field
);

logic        sign;
logic [63:0] magnitude;
logic [6:0]  length;
logic [5:0]  exponent;
logic [63:0] shifted;

assign sign      = SIGNED ? value[63] : 1'b0;
assign magnitude = sign ? -value : value;

// Leading one
always_comb begin
    length = '0;
    for (int i = 0; i < 64; i++) begin
        if (magnitude[i])
            length = 7'(i + 1);
    end
end

assign exponent = (length > 7'(MANTISSA)) ? 6'(length - 7'(MANTISSA)) : 6'd0;
assign shifted  = magnitude >> exponent;

always_ff @(posedge clk) begin
    if (SIGNED)
        field <= FIELD'({sign, exponent, shifted[MANTISSA-1:0]});
    else
        field <= FIELD'({exponent, shifted[MANTISSA-1:0]});
end

endmodule
