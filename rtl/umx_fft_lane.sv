// One butterfly lane of the transform engine.
// A request enters with its twiddle index and mode, the operands arrive from the
// bank multiplexers one cycle later, and the two results leave five cycles after
// the request, ready for the write slot. The forward mode is the decimation-in-time
// butterfly with the forward twiddle, the inverse mode the decimation-in-frequency
// butterfly with the inverse twiddle and its halving.
module umx_fft_lane (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        request_valid,
    input  logic        request_inverse,
    input  logic        request_frame,
    input  logic [7:0]  request_twiddle,

    input  logic [63:0] bank_first,
    input  logic [63:0] bank_second,
    input  logic [63:0] frame_first,
    input  logic [63:0] frame_second,

    output logic [63:0] operand_first,
    output logic [63:0] operand_second,
    output logic [63:0] result_first,
    output logic [63:0] result_second
);

// Stage valids and modes
logic       return_valid;
logic       return_inverse;
logic       return_frame;
logic       operand_valid;
logic       operand_inverse;
logic       operand_frame;
logic       difference_valid;
logic       difference_inverse;
logic       product_valid;
logic       product_inverse;
logic       sum_inverse;

always_ff @(posedge clk) begin
    if (reset) begin
        return_valid <= 1'b0;
        operand_valid <= 1'b0;
        difference_valid <= 1'b0;
        product_valid <= 1'b0;
    end else begin
        return_valid <= request_valid;
        operand_valid <= return_valid;
        difference_valid <= operand_valid;
        product_valid <= difference_valid;
    end
end

always_ff @(posedge clk) begin
    if (reset) begin
        return_inverse <= 1'b0;
        return_frame <= 1'b0;
        operand_inverse <= 1'b0;
        operand_frame <= 1'b0;
        difference_inverse <= 1'b0;
        product_inverse <= 1'b0;
        sum_inverse <= 1'b0;
    end else begin
        return_inverse <= request_inverse;
        return_frame <= request_frame;
        operand_inverse <= return_inverse;
        operand_frame <= return_frame;
        difference_inverse <= operand_inverse;
        product_inverse <= difference_inverse;
        sum_inverse <= product_inverse;
    end
end

// Datapath clock
logic lane_clock;
logic lane_busy;

assign lane_busy = request_valid | return_valid | operand_valid | difference_valid | product_valid;

umx_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (lane_clock)
);

// Twiddle fold
logic [7:0] cosine_index;
logic [7:0] sine_index;
logic       cosine_negate;
logic       sine_negate;
logic       fold_high;

assign fold_high = request_twiddle > 8'd128;

always_ff @(posedge lane_clock) begin
    cosine_index <= fold_high ? 8'd0 - request_twiddle : request_twiddle;
    sine_index <= fold_high ? request_twiddle - 8'd128 : 8'd128 - request_twiddle;
    cosine_negate <= fold_high;
    sine_negate <= request_inverse;
end

// Twiddle lookup
logic [16:0] cosine_entry;
logic [16:0] sine_entry;
logic [16:0] cosine_magnitude;
logic [16:0] sine_magnitude;
logic        cosine_negate_late;
logic        sine_negate_late;

umx_fft_twiddle u_cosine (
    .index (cosine_index),
    .value (cosine_entry)
);

umx_fft_twiddle u_sine (
    .index (sine_index),
    .value (sine_entry)
);

always_ff @(posedge lane_clock) begin
    cosine_magnitude <= cosine_entry;
    sine_magnitude <= sine_entry;
    cosine_negate_late <= cosine_negate;
    sine_negate_late <= sine_negate;
end

// Twiddle sign and the two twiddle sums of the three-product complex multiply.
// The inverse twiddle negates the sine.
logic signed [17:0] cosine_value;
logic signed [17:0] sine_value;
logic signed [17:0] cosine;
logic signed [17:0] cosine_minus_sine;
logic signed [17:0] cosine_plus_sine;

assign cosine_value = cosine_negate_late ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
assign sine_value = sine_negate_late ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});

always_ff @(posedge lane_clock) begin
    cosine <= cosine_value;
    cosine_minus_sine <= cosine_value - sine_value;
    cosine_plus_sine <= cosine_value + sine_value;
end

// Operand registers after the bank multiplexers
always_ff @(posedge lane_clock) begin
    operand_first <= bank_first;
    operand_second <= bank_second;
end

// Pre-add
logic signed [31:0] first_real;
logic signed [31:0] first_imaginary;
logic signed [31:0] second_real;
logic signed [31:0] second_imaginary;
logic signed [32:0] sum_real;
logic signed [32:0] sum_imaginary;
logic signed [32:0] multiplicand_real;
logic signed [32:0] multiplicand_imaginary;
logic signed [33:0] multiplicand_sum;
logic signed [31:0] direct_real;
logic signed [31:0] direct_imaginary;

assign first_real = operand_frame ? frame_first[31:0] : operand_first[31:0];
assign first_imaginary = operand_frame ? frame_first[63:32] : operand_first[63:32];
assign second_real = operand_frame ? frame_second[31:0] : operand_second[31:0];
assign second_imaginary = operand_frame ? frame_second[63:32] : operand_second[63:32];

assign sum_real = first_real + second_real;
assign sum_imaginary = first_imaginary + second_imaginary;

always_ff @(posedge lane_clock) begin
    if (operand_inverse) begin
        multiplicand_real <= first_real - second_real;
        multiplicand_imaginary <= first_imaginary - second_imaginary;
        multiplicand_sum <= 34'(first_real) + 34'(first_imaginary) - 34'(second_real) - 34'(second_imaginary);
        direct_real <= sum_real[32:1];
        direct_imaginary <= sum_imaginary[32:1];
    end else begin
        multiplicand_real <= 33'(second_real);
        multiplicand_imaginary <= 33'(second_imaginary);
        multiplicand_sum <= 34'(second_real) + 34'(second_imaginary);
        direct_real <= first_real;
        direct_imaginary <= first_imaginary;
    end
end

// Partial products. The multiply takes three products, C (mr + mi), mi (C - S)
// and mr (C + S), and each multiplicand is cut into 11-bit pieces so that every
// product fits in one cycle.
logic signed [12:0] piece_sum [3];
logic signed [11:0] piece_real [3];
logic signed [11:0] piece_imaginary [3];
logic signed [30:0] common [3];
logic signed [29:0] real_term [3];
logic signed [29:0] imaginary_term [3];
logic signed [31:0] direct_real_product;
logic signed [31:0] direct_imaginary_product;

assign piece_sum[0] = {2'b00, multiplicand_sum[10:0]};
assign piece_sum[1] = {2'b00, multiplicand_sum[21:11]};
assign piece_sum[2] = {multiplicand_sum[33], multiplicand_sum[33:22]};
assign piece_real[0] = {1'b0, multiplicand_real[10:0]};
assign piece_real[1] = {1'b0, multiplicand_real[21:11]};
assign piece_real[2] = {multiplicand_real[32], multiplicand_real[32:22]};
assign piece_imaginary[0] = {1'b0, multiplicand_imaginary[10:0]};
assign piece_imaginary[1] = {1'b0, multiplicand_imaginary[21:11]};
assign piece_imaginary[2] = {multiplicand_imaginary[32], multiplicand_imaginary[32:22]};

always_ff @(posedge lane_clock) begin
    for (int k = 0; k < 3; k++) begin
        common[k] <= piece_sum[k] * cosine;
        real_term[k] <= piece_imaginary[k] * cosine_minus_sine;
        imaginary_term[k] <= piece_real[k] * cosine_plus_sine;
    end
    direct_real_product <= direct_real;
    direct_imaginary_product <= direct_imaginary;
end

// Product sums, real mr C + mi S and imaginary mi C - mr S
logic signed [53:0] product_real;
logic signed [53:0] product_imaginary;
logic signed [31:0] direct_real_late;
logic signed [31:0] direct_imaginary_late;

always_ff @(posedge lane_clock) begin
    product_real <= 54'(common[0]) - 54'(real_term[0])
                    + (54'(common[1]) <<< 11) - (54'(real_term[1]) <<< 11)
                    + (54'(common[2]) <<< 22) - (54'(real_term[2]) <<< 22);
    product_imaginary <= 54'(common[0]) - 54'(imaginary_term[0])
                         + (54'(common[1]) <<< 11) - (54'(imaginary_term[1]) <<< 11)
                         + (54'(common[2]) <<< 22) - (54'(imaginary_term[2]) <<< 22);
    direct_real_late <= direct_real_product;
    direct_imaginary_late <= direct_imaginary_product;
end

// Results
logic signed [53:0] direct_real_wide;
logic signed [53:0] direct_imaginary_wide;
logic signed [53:0] forward_first_real;
logic signed [53:0] forward_first_imaginary;
logic signed [53:0] forward_second_real;
logic signed [53:0] forward_second_imaginary;
logic signed [53:0] inverse_second_real;
logic signed [53:0] inverse_second_imaginary;

assign direct_real_wide = 54'(direct_real_late) <<< 16;
assign direct_imaginary_wide = 54'(direct_imaginary_late) <<< 16;
assign forward_first_real = direct_real_wide + product_real + 54'sd32768;
assign forward_first_imaginary = direct_imaginary_wide + product_imaginary + 54'sd32768;
assign forward_second_real = direct_real_wide - product_real + 54'sd32767;
assign forward_second_imaginary = direct_imaginary_wide - product_imaginary + 54'sd32767;
assign inverse_second_real = product_real + 54'sd65536;
assign inverse_second_imaginary = product_imaginary + 54'sd65536;

always_comb begin
    if (sum_inverse) begin
        result_first = {direct_imaginary_late, direct_real_late};
        result_second = {inverse_second_imaginary[48:17], inverse_second_real[48:17]};
    end else begin
        result_first = {forward_first_imaginary[47:16], forward_first_real[47:16]};
        result_second = {forward_second_imaginary[47:16], forward_second_real[47:16]};
    end
end

endmodule
