// Bank and word address of a transform position
module umx_fft_bank_map (
    input  logic [8:0] position,
    output logic [1:0] bank,
    output logic [6:0] address
);

assign bank = {position[7], ^position};
assign address = {position[8], position[6:1]};

endmodule
