// Base-2 logarithm of a stored statistic in sixteenths of an octave
module umx_steer_log #(
    parameter int WIDTH = 10
) (
    input  logic [5:0]       exponent,
    input  logic [WIDTH-1:0] mantissa,
    output logic [10:0]      logarithm,
    output logic             zero
);

logic [3:0]       length;
logic [WIDTH-1:0] normalized;
logic [6:0]       octave;

always_comb begin
    length = '0;
    for (int i = 0; i < WIDTH; i++) begin
        if (mantissa[i])
            length = 4'(i + 1);
    end
end

// Leading one to the top bit
assign normalized = mantissa << (4'(WIDTH) - length);
assign octave     = 7'(exponent) + 7'(length) - 7'd1;
assign logarithm  = {octave, normalized[WIDTH-2:WIDTH-5]};
assign zero       = length == 4'd0;

endmodule
