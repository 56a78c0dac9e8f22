// Single-port 128-bit SRAM of 256 words with a registered read port
module umx_ram256x128 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

logic [127:0] macro_data;
logic         read_pending;

fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
);

// Output register
always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
end

always_ff @(posedge clk) begin
    if (read_pending)
        read_data <= macro_data;
end

endmodule
