// Instantaneous powers and cross-power of one bin, three register stages
//
// The four separated parts share one block shift that brings the largest into
// 16 bits. The scaled parts are multiplied, and the sums are shifted back by
// twice the block shift to give the fixed-point statistics.
module umx_stats_instant (
    input  logic               clk,
    input  logic signed [31:0] left_real,
    input  logic signed [31:0] left_imag,
    input  logic signed [31:0] right_real,
    input  logic signed [31:0] right_imag,
    output logic signed [63:0] power_left,
    output logic signed [63:0] power_right,
    output logic signed [63:0] cross_real,
    output logic signed [63:0] cross_imag
);

function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    magnitude = value[31] ? 32'(-value) : 32'(value);
endfunction

// Block shift
logic [31:0]        combined;
logic [5:0]         length;
logic [4:0]         block_shift;
logic signed [15:0] scaled_left_real;
logic signed [15:0] scaled_left_imag;
logic signed [15:0] scaled_right_real;
logic signed [15:0] scaled_right_imag;
logic [4:0]         scaled_shift;

assign combined = magnitude(left_real) | magnitude(left_imag) | magnitude(right_real) | magnitude(right_imag);

always_comb begin
    length = '0;
    for (int i = 0; i < 32; i++) begin
        if (combined[i])
            length = 6'(i + 1);
    end
end

assign block_shift = (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;

// Scaled parts
always_ff @(posedge clk) begin
    scaled_left_real  <= 16'(left_real >>> block_shift);
    scaled_left_imag  <= 16'(left_imag >>> block_shift);
    scaled_right_real <= 16'(right_real >>> block_shift);
    scaled_right_imag <= 16'(right_imag >>> block_shift);
    scaled_shift      <= block_shift;
end

// Sums of products
logic signed [31:0] product_left_real;
logic signed [31:0] product_left_imag;
logic signed [31:0] product_right_real;
logic signed [31:0] product_right_imag;
logic signed [31:0] product_real_real;
logic signed [31:0] product_imag_imag;
logic signed [31:0] product_imag_real;
logic signed [31:0] product_real_imag;
logic signed [32:0] sum_left;
logic signed [32:0] sum_right;
logic signed [32:0] sum_real;
logic signed [32:0] sum_imag;
logic [5:0]         sum_shift;

assign product_left_real  = scaled_left_real * scaled_left_real;
assign product_left_imag  = scaled_left_imag * scaled_left_imag;
assign product_right_real = scaled_right_real * scaled_right_real;
assign product_right_imag = scaled_right_imag * scaled_right_imag;
assign product_real_real  = scaled_left_real * scaled_right_real;
assign product_imag_imag  = scaled_left_imag * scaled_right_imag;
assign product_imag_real  = scaled_left_imag * scaled_right_real;
assign product_real_imag  = scaled_left_real * scaled_right_imag;

always_ff @(posedge clk) begin
    sum_left  <= 33'(product_left_real) + 33'(product_left_imag);
    sum_right <= 33'(product_right_real) + 33'(product_right_imag);
    sum_real  <= 33'(product_real_real) + 33'(product_imag_imag);
    sum_imag  <= 33'(product_imag_real) - 33'(product_real_imag);
    sum_shift <= {scaled_shift, 1'b0};
end

// Full scale
always_ff @(posedge clk) begin
    power_left  <= 64'(sum_left) <<< sum_shift;
    power_right <= 64'(sum_right) <<< sum_shift;
    cross_real  <= 64'(sum_real) <<< sum_shift;
    cross_imag  <= 64'(sum_imag) <<< sum_shift;
end

endmodule
