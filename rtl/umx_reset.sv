// Internal reset, four cycles behind rst_n in both directions
module umx_reset #(
    parameter int BRANCHES = 1
) (
    input  logic                clk,
    input  logic                rst_n,
    output logic                port_reset,
    output logic [BRANCHES-1:0] reset
);

logic synchronized_n;

// The synchronizer has no reset of its own, since it makes it.
umx_sync u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (synchronized_n)
);

// Reset tree
// Flops that drive a handshake pin take port_reset, one cycle ahead of the
// branches, so the pin changes in the same cycle as the internal reset.
always_ff @(posedge clk) begin
    port_reset <= ~synchronized_n;
end

always_ff @(posedge clk) begin
    reset <= {BRANCHES{port_reset}};
end

endmodule
