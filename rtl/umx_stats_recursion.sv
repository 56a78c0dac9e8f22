// Cross-bin smoothing of one statistic
//
// Q[k] = Q[k-1] - (Q[k-1] >>> b) + (S[k] >>> b) closes in one cycle. The term
// S >>> b is registered a stage ahead, the shift of Q is a multiplexer with a
// static select, and the three terms meet in one carry-save row and one adder.
// The loop register is cleared after each pass 1, so the first bin needs no
// load path: with Q at zero the loop gives the term, which is S itself there.
module umx_stats_recursion (
    input  logic               clk,
    input  logic               loop_clock,
    input  logic [2:0]         bin_shift,
    input  logic signed [63:0] smoothed,
    input  logic               smoothed_first,
    input  logic               clear,
    output logic signed [63:0] result
);

// Incoming term
logic signed [63:0] term;

always_ff @(posedge clk) begin
    if (smoothed_first)
        term <= smoothed;
    else
        term <= smoothed >>> bin_shift;
end

// Shift of the loop value
logic [63:0] result_shifted;

always_comb begin
    case (bin_shift)
        3'd0:    result_shifted = result;
        3'd1:    result_shifted = {{1{result[63]}}, result[63:1]};
        3'd2:    result_shifted = {{2{result[63]}}, result[63:2]};
        3'd3:    result_shifted = {{3{result[63]}}, result[63:3]};
        3'd4:    result_shifted = {{4{result[63]}}, result[63:4]};
        3'd5:    result_shifted = {{5{result[63]}}, result[63:5]};
        3'd6:    result_shifted = {{6{result[63]}}, result[63:6]};
        default: result_shifted = {{7{result[63]}}, result[63:7]};
    endcase
end

// Carry-save row
// The subtraction enters as the inverted shift plus one, and the one takes the
// free carry position at bit 0.
logic [63:0] subtrahend;
logic [63:0] partial_sum;
logic [63:0] partial_carry;
logic [63:0] next_result;

assign subtrahend    = ~result_shifted;
assign partial_sum   = result ^ subtrahend ^ term;
assign partial_carry = {(result[62:0] & subtrahend[62:0]) | (result[62:0] & term[62:0]) | (subtrahend[62:0] & term[62:0]), 1'b1};
assign next_result   = partial_sum + partial_carry;

// Loop register
// The clock runs only for a step or a clear, so holding costs no multiplexer in the loop.
always_ff @(posedge loop_clock) begin
    if (clear)
        result <= '0;
    else
        result <= next_result;
end

endmodule
