// Hop smoothing of one statistic, two register stages
//
// The previous hop's value arrives as a stored float. We keep it as sign and
// magnitude and fold the sign into the two adders, so the decoded value is
// never negated. The difference is one bit wider than the statistic because a
// stored value can reach 2**63 while the new one has the opposite sign.
module umx_stats_hop #(
    parameter int MANTISSA = 10,
    parameter bit SIGNED   = 1'b0,
    localparam int FIELD   = MANTISSA + 6 + (SIGNED ? 1 : 0),
    localparam int LIMIT   = 63 - MANTISSA
) (
    input  logic               clk,
    input  logic [3:0]         hop_shift,
    input  logic signed [63:0] instant,
    input  logic [FIELD-1:0]   stored,
    output logic signed [63:0] smoothed
);

// Decode
logic             stored_sign;
logic [5:0]       stored_exponent;
logic [5:0]       stored_shift;
logic [63:0]      stored_magnitude;

assign stored_sign      = SIGNED ? stored[FIELD-1] : 1'b0;
assign stored_exponent  = stored[MANTISSA+5:MANTISSA];
assign stored_shift     = (stored_exponent > 6'(LIMIT)) ? 6'(LIMIT) : stored_exponent;
assign stored_magnitude = 64'(stored[MANTISSA-1:0]) << stored_shift;

// Difference
logic signed [64:0] difference;
logic [63:0]        old_magnitude;
logic               old_sign;

always_ff @(posedge clk) begin
    if (stored_sign)
        difference <= 65'(instant) + 65'(stored_magnitude);
    else
        difference <= 65'(instant) - 65'(stored_magnitude);
    old_magnitude <= stored_magnitude;
    old_sign      <= stored_sign;
end

// Smoothed value
logic signed [64:0] step;

assign step = difference >>> hop_shift;

always_ff @(posedge clk) begin
    if (old_sign)
        smoothed <= 64'(step - 65'(old_magnitude));
    else
        smoothed <= 64'(step + 65'(old_magnitude));
end

endmodule
