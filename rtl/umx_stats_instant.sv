// Instantaneous powers and cross-power of one bin, four register stages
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
logic signed [31:0] held_left_real;
logic signed [31:0] held_left_imag;
logic signed [31:0] held_right_real;
logic signed [31:0] held_right_imag;

assign combined = magnitude(left_real) | magnitude(left_imag) | magnitude(right_real) | magnitude(right_imag);

always_comb begin
    length = '0;
    for (int i = 0; i < 32; i++) begin
        if (combined[i])
            length = 6'(i + 1);
    end
end

always_ff @(posedge clk) begin
    block_shift     <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
    held_left_real  <= left_real;
    held_left_imag  <= left_imag;
    held_right_real <= right_real;
    held_right_imag <= right_imag;
end

// Scaled parts
logic signed [15:0] scaled_left_real;
logic signed [15:0] scaled_left_imag;
logic signed [15:0] scaled_right_real;
logic signed [15:0] scaled_right_imag;
logic [4:0]         scaled_shift;

always_ff @(posedge clk) begin
    scaled_left_real  <= 16'(held_left_real >>> block_shift);
    scaled_left_imag  <= 16'(held_left_imag >>> block_shift);
    scaled_right_real <= 16'(held_right_real >>> block_shift);
    scaled_right_imag <= 16'(held_right_imag >>> block_shift);
    scaled_shift      <= block_shift;
end

// Products
logic signed [31:0] product_left_real;
logic signed [31:0] product_left_imag;
logic signed [31:0] product_right_real;
logic signed [31:0] product_right_imag;
logic signed [31:0] product_real_real;
logic signed [31:0] product_imag_imag;
logic signed [31:0] product_imag_real;
logic signed [31:0] product_real_imag;
logic [5:0]         product_shift;

always_ff @(posedge clk) begin
    product_left_real  <= scaled_left_real * scaled_left_real;
    product_left_imag  <= scaled_left_imag * scaled_left_imag;
    product_right_real <= scaled_right_real * scaled_right_real;
    product_right_imag <= scaled_right_imag * scaled_right_imag;
    product_real_real  <= scaled_left_real * scaled_right_real;
    product_imag_imag  <= scaled_left_imag * scaled_right_imag;
    product_imag_real  <= scaled_left_imag * scaled_right_real;
    product_real_imag  <= scaled_left_real * scaled_right_imag;
    product_shift      <= {scaled_shift, 1'b0};
end

// Sums at full scale
logic signed [32:0] sum_left;
logic signed [32:0] sum_right;
logic signed [32:0] sum_real;
logic signed [32:0] sum_imag;

assign sum_left  = 33'(product_left_real) + 33'(product_left_imag);
assign sum_right = 33'(product_right_real) + 33'(product_right_imag);
assign sum_real  = 33'(product_real_real) + 33'(product_imag_imag);
assign sum_imag  = 33'(product_imag_real) - 33'(product_real_imag);

always_ff @(posedge clk) begin
    power_left  <= 64'(sum_left) <<< product_shift;
    power_right <= 64'(sum_right) <<< product_shift;
    cross_real  <= 64'(sum_real) <<< product_shift;
    cross_imag  <= 64'(sum_imag) <<< product_shift;
end

endmodule
