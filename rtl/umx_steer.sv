// Steering unit
//
// Each bin's stored statistics give a pan index and a coherence index through
// logarithms, and the two configured curves turn these into five gains. Pass 1
// packs the gained front left and right spectra for the first inverse
// transform. Pass 2 rotates the gained surrounds by a seeded phase and packs
// them, and packs the center beside them.
module umx_steer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [31:0]  seeds,
    input  logic [959:0] pan_curve,
    input  logic [319:0] coherence_curve,

    input  logic         steer_valid,
    input  logic         steer_second,
    input  logic [8:0]   steer_bin,
    input  logic [63:0]  steer_stats,
    input  logic [63:0]  steer_left,
    input  logic [63:0]  steer_right,

    output logic         spectrum_valid,
    output logic         spectrum_second,
    output logic [8:0]   spectrum_bin,
    output logic [63:0]  spectrum_front,
    output logic [63:0]  spectrum_back,
    output logic [63:0]  center_front,
    output logic [63:0]  center_back
);

localparam int DEPTH = 8;

// Bin control
logic [DEPTH:1] stage_valid;
logic [DEPTH:1] stage_second;
logic [8:0]     stage_bin [1:DEPTH];

always_ff @(posedge clk) begin
    if (reset)
        stage_valid <= '0;
    else
        stage_valid <= {stage_valid[DEPTH-1:1], steer_valid};
end

// Datapath clock
logic datapath_clock;
logic datapath_enable;

assign datapath_enable = steer_valid | (|stage_valid[DEPTH-1:1]);

umx_clock_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clock (datapath_clock)
);

always_ff @(posedge datapath_clock) begin
    stage_second <= {stage_second[DEPTH-1:1], steer_second};
    stage_bin[1] <= steer_bin;
    for (int i = 2; i <= DEPTH; i++)
        stage_bin[i] <= stage_bin[i-1];
end

// Logarithms
logic [10:0] log_left_in;
logic [10:0] log_right_in;
logic [10:0] log_real_in;
logic [10:0] log_imag_in;
logic        zero_left_in;
logic        zero_right_in;
logic        zero_real_in;
logic        zero_imag_in;

umx_steer_log #(.WIDTH(10)) u_log_left (
    .exponent  (steer_stats[15:10]),
    .mantissa  (steer_stats[9:0]),
    .logarithm (log_left_in),
    .zero      (zero_left_in)
);

umx_steer_log #(.WIDTH(10)) u_log_right (
    .exponent  (steer_stats[31:26]),
    .mantissa  (steer_stats[25:16]),
    .logarithm (log_right_in),
    .zero      (zero_right_in)
);

umx_steer_log #(.WIDTH(9)) u_log_real (
    .exponent  (steer_stats[46:41]),
    .mantissa  (steer_stats[40:32]),
    .logarithm (log_real_in),
    .zero      (zero_real_in)
);

umx_steer_log #(.WIDTH(8)) u_log_imag (
    .exponent  (steer_stats[61:56]),
    .mantissa  (steer_stats[55:48]),
    .logarithm (log_imag_in),
    .zero      (zero_imag_in)
);

// Decorrelation phases
logic [7:0] phase_left_sum;
logic [7:0] phase_right_sum;
logic       phase_edge;

assign phase_left_sum  = steer_bin[7:0] * seeds[15:8] + seeds[7:0];
assign phase_right_sum = steer_bin[7:0] * seeds[31:24] + seeds[23:16];
assign phase_edge      = steer_bin[7:0] == 8'd0;

logic [10:0] log_left;
logic [10:0] log_right;
logic [10:0] log_real;
logic [10:0] log_imag;
logic        zero_left;
logic        zero_right;
logic        zero_real;
logic        zero_imag;
logic [3:0]  phase_left [1:4];
logic [3:0]  phase_right [1:4];
logic [63:0] left_stage [1:4];
logic [63:0] right_stage [1:4];

always_ff @(posedge datapath_clock) begin
    log_left       <= log_left_in;
    log_right      <= log_right_in;
    log_real       <= log_real_in;
    log_imag       <= log_imag_in;
    zero_left      <= zero_left_in;
    zero_right     <= zero_right_in;
    zero_real      <= zero_real_in;
    zero_imag      <= zero_imag_in;
    phase_left[1]  <= phase_edge ? 4'd0 : phase_left_sum[7:4];
    phase_right[1] <= phase_edge ? 4'd0 : phase_right_sum[7:4];
    left_stage[1]  <= steer_left;
    right_stage[1] <= steer_right;
end

// Cross magnitude and pan index
logic signed [11:0] cross_difference;
logic [10:0]        cross_distance;
logic [10:0]        cross_larger;
logic [3:0]         cross_bonus;
logic [11:0]        cross_both;
logic signed [11:0] level_difference;
logic signed [7:0]  pan_offset;
logic [4:0]         pan_both;

assign cross_difference = 12'(log_real) - 12'(log_imag);
assign cross_distance   = cross_difference[11] ? 11'(-cross_difference) : cross_difference[10:0];
assign cross_larger     = cross_difference[11] ? log_imag : log_real;
assign cross_bonus      = (cross_distance[10:1] < 10'd8) ? 4'(4'd8 - cross_distance[4:1]) : 4'd0;
assign cross_both       = 12'(cross_larger) + 12'(cross_bonus);

assign level_difference = 12'(log_left) - 12'(log_right);
assign pan_offset       = 8'(level_difference >>> 4) + 8'sd16;
assign pan_both         = pan_offset[7] ? 5'd0 : (pan_offset > 8'sd31) ? 5'd31 : pan_offset[4:0];

logic [11:0] cross_log;
logic        cross_zero;
logic [4:0]  pan_index;
logic [10:0] level_left;
logic [10:0] level_right;
logic        level_zero;

always_ff @(posedge datapath_clock) begin
    if (zero_real & zero_imag)
        cross_log <= 12'd0;
    else if (zero_imag)
        cross_log <= 12'(log_real);
    else if (zero_real)
        cross_log <= 12'(log_imag);
    else
        cross_log <= cross_both;

    if (zero_left & zero_right)
        pan_index <= 5'd16;
    else if (zero_left)
        pan_index <= 5'd0;
    else if (zero_right)
        pan_index <= 5'd31;
    else
        pan_index <= pan_both;

    cross_zero     <= zero_real & zero_imag;
    level_left     <= log_left;
    level_right    <= log_right;
    level_zero     <= zero_left | zero_right;
    phase_left[2]  <= phase_left[1];
    phase_right[2] <= phase_right[1];
    left_stage[2]  <= left_stage[1];
    right_stage[2] <= right_stage[1];
end

// Coherence index
logic signed [13:0] coherence_sum;
logic signed [10:0] coherence_offset;
logic [3:0]         coherence_index;

assign coherence_sum    = 14'(level_left) + 14'(level_right) - 14'({cross_log, 1'b0});
assign coherence_offset = 11'(coherence_sum >>> 3);
assign coherence_index  = (level_zero | cross_zero) ? 4'd15 : coherence_offset[10] ? 4'd0 : (coherence_offset > 11'sd15) ? 4'd15 : coherence_offset[3:0];

// Curve lookup
logic [29:0] pan_entry;
logic [19:0] coherence_entry;
logic [9:0]  pan_center;
logic [9:0]  pan_left;
logic [9:0]  pan_right;
logic [9:0]  coherence_front;
logic [9:0]  coherence_surround;

assign pan_entry       = pan_curve[pan_index*30 +: 30];
assign coherence_entry = coherence_curve[coherence_index*20 +: 20];

always_ff @(posedge datapath_clock) begin
    pan_center         <= pan_entry[9:0];
    pan_left           <= pan_entry[19:10];
    pan_right          <= pan_entry[29:20];
    coherence_front    <= coherence_entry[9:0];
    coherence_surround <= coherence_entry[19:10];
    phase_left[3]      <= phase_left[2];
    phase_right[3]     <= phase_right[2];
    left_stage[3]      <= left_stage[2];
    right_stage[3]     <= right_stage[2];
end

// Gains
logic [19:0] gain_center_product;
logic [19:0] gain_left_product;
logic [19:0] gain_right_product;
logic [9:0]  gain_surround;

assign gain_center_product = pan_center * coherence_front;
assign gain_left_product   = pan_left * coherence_front;
assign gain_right_product  = pan_right * coherence_front;

// Surround gain
assign gain_surround = coherence_surround;

logic [9:0]         gain_left;
logic [9:0]         gain_right;
logic [9:0]         gain_center;
logic signed [31:0] center_real_sum;
logic signed [31:0] center_imag_sum;
logic signed [32:0] center_real_wide;
logic signed [32:0] center_imag_wide;

assign center_real_wide = 33'($signed(left_stage[3][31:0])) + 33'($signed(right_stage[3][31:0]));
assign center_imag_wide = 33'($signed(left_stage[3][63:32])) + 33'($signed(right_stage[3][63:32]));

always_ff @(posedge datapath_clock) begin
    gain_left       <= stage_second[3] ? gain_surround : gain_left_product[19:10];
    gain_right      <= stage_second[3] ? gain_surround : gain_right_product[19:10];
    gain_center     <= gain_center_product[19:10];
    center_real_sum <= center_real_wide[32:1];
    center_imag_sum <= center_imag_wide[32:1];
    phase_left[4]   <= phase_left[3];
    phase_right[4]  <= phase_right[3];
    left_stage[4]   <= left_stage[3];
    right_stage[4]  <= right_stage[3];
end

// Gained spectra
function automatic logic signed [31:0] gained(input logic signed [31:0] value, input logic [9:0] gain);
    logic signed [42:0] product;
    product = value * $signed({1'b0, gain});
    gained  = product[41:10];
endfunction

// Rotation coefficients
function automatic logic signed [11:0] cosine(input logic [3:0] phase);
    case (phase)
        4'd0:    cosine = 12'sd2047;
        4'd1:    cosine = 12'sd1891;
        4'd2:    cosine = 12'sd1447;
        4'd3:    cosine = 12'sd783;
        4'd4:    cosine = 12'sd0;
        4'd5:    cosine = -12'sd783;
        4'd6:    cosine = -12'sd1447;
        4'd7:    cosine = -12'sd1891;
        4'd8:    cosine = -12'sd2047;
        4'd9:    cosine = -12'sd1891;
        4'd10:   cosine = -12'sd1447;
        4'd11:   cosine = -12'sd783;
        4'd12:   cosine = 12'sd0;
        4'd13:   cosine = 12'sd783;
        4'd14:   cosine = 12'sd1447;
        default: cosine = 12'sd1891;
    endcase
endfunction

logic signed [31:0] gained_left_real;
logic signed [31:0] gained_left_imag;
logic signed [31:0] gained_right_real;
logic signed [31:0] gained_right_imag;
logic signed [31:0] gained_center_real;
logic signed [31:0] gained_center_imag;
logic signed [11:0] left_cosine;
logic signed [11:0] left_sine;
logic signed [11:0] right_cosine;
logic signed [11:0] right_sine;

always_ff @(posedge datapath_clock) begin
    gained_left_real   <= gained(left_stage[4][31:0], gain_left);
    gained_left_imag   <= gained(left_stage[4][63:32], gain_left);
    gained_right_real  <= gained(right_stage[4][31:0], gain_right);
    gained_right_imag  <= gained(right_stage[4][63:32], gain_right);
    gained_center_real <= gained(center_real_sum, gain_center);
    gained_center_imag <= gained(center_imag_sum, gain_center);

    // Pass 1 multiplies by one and zero and takes the products unshifted,
    // so the front spectra pass the rotation unchanged.
    if (stage_second[4]) begin
        left_cosine  <= cosine(phase_left[4]);
        left_sine    <= cosine(phase_left[4] - 4'd4);
        right_cosine <= cosine(phase_right[4]);
        right_sine   <= cosine(phase_right[4] - 4'd4);
    end else begin
        left_cosine  <= 12'sd1;
        left_sine    <= 12'sd0;
        right_cosine <= 12'sd1;
        right_sine   <= 12'sd0;
    end
end

// Rotation products
logic signed [43:0] left_real_cosine;
logic signed [43:0] left_imag_sine;
logic signed [43:0] left_real_sine;
logic signed [43:0] left_imag_cosine;
logic signed [43:0] right_real_cosine;
logic signed [43:0] right_imag_sine;
logic signed [43:0] right_real_sine;
logic signed [43:0] right_imag_cosine;
logic signed [31:0] center_real [6:7];
logic signed [31:0] center_imag [6:7];

always_ff @(posedge datapath_clock) begin
    left_real_cosine  <= gained_left_real * left_cosine;
    left_imag_sine    <= gained_left_imag * left_sine;
    left_real_sine    <= gained_left_real * left_sine;
    left_imag_cosine  <= gained_left_imag * left_cosine;
    right_real_cosine <= gained_right_real * right_cosine;
    right_imag_sine   <= gained_right_imag * right_sine;
    right_real_sine   <= gained_right_real * right_sine;
    right_imag_cosine <= gained_right_imag * right_cosine;
    center_real[6]    <= gained_center_real;
    center_imag[6]    <= gained_center_imag;
end

// Rotated spectra
logic signed [44:0] left_real_rotated;
logic signed [44:0] left_imag_rotated;
logic signed [44:0] right_real_rotated;
logic signed [44:0] right_imag_rotated;

assign left_real_rotated  = 45'(left_real_cosine) - 45'(left_imag_sine);
assign left_imag_rotated  = 45'(left_real_sine) + 45'(left_imag_cosine);
assign right_real_rotated = 45'(right_real_cosine) - 45'(right_imag_sine);
assign right_imag_rotated = 45'(right_real_sine) + 45'(right_imag_cosine);

logic signed [31:0] first_real;
logic signed [31:0] first_imag;
logic signed [31:0] second_real;
logic signed [31:0] second_imag;

always_ff @(posedge datapath_clock) begin
    if (stage_second[6]) begin
        first_real  <= left_real_rotated[42:11];
        first_imag  <= left_imag_rotated[42:11];
        second_real <= right_real_rotated[42:11];
        second_imag <= right_imag_rotated[42:11];
    end else begin
        first_real  <= left_real_rotated[31:0];
        first_imag  <= left_imag_rotated[31:0];
        second_real <= right_real_rotated[31:0];
        second_imag <= right_imag_rotated[31:0];
    end
    center_real[7] <= center_real[6];
    center_imag[7] <= center_imag[6];
end

// Packing
// Bins 0 and 256 carry one real point for each channel in the front value.
logic edge_bin;

assign edge_bin = stage_bin[DEPTH-1][7:0] == 8'd0;

always_ff @(posedge datapath_clock) begin
    if (edge_bin) begin
        spectrum_front <= {second_real, first_real};
        center_front   <= {32'd0, center_real[7]};
    end else begin
        spectrum_front <= {first_imag + second_real, first_real - second_imag};
        center_front   <= {center_imag[7], center_real[7]};
    end
    spectrum_back <= {second_real - first_imag, first_real + second_imag};
    center_back   <= {-center_imag[7], center_real[7]};
end

assign spectrum_valid  = stage_valid[DEPTH];
assign spectrum_second = stage_second[DEPTH];
assign spectrum_bin    = stage_bin[DEPTH];

endmodule
