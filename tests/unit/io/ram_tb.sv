// Memory wrappers and macro models against a word model
`timescale 1ns / 1ps
module ram_tb;

logic         clk = 1'b0;
logic         enable = 1'b0;
logic         write = 1'b0;
logic [7:0]   address = '0;
logic [127:0] write_data = '0;
logic [63:0]  read_data64;
logic [127:0] read_data128;
logic [31:0]  read_data32;

always #0.444 clk = ~clk;

umx_ram256x64 u_ram64 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_data64)
);

umx_ram256x128 u_ram128 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data128)
);

umx_ram256x32 u_ram32 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[31:0]),
    .read_data  (read_data32)
);

int           errors = 0;
int           reads_checked = 0;
logic [127:0] model [256];
logic [127:0] expected [2];
bit           expected_valid [2];
logic [127:0] held;
logic [127:0] old_word;
bit           old_valid = 1'b0;
bit           checking = 1'b0;
bit           held_valid = 1'b0;
int           step = 0;

// Read data two cycles after the request, held until the next read
always @(posedge clk) begin
    if (expected_valid[1]) begin
        held = expected[1];
        held_valid = checking;
    end
    if (held_valid && (read_data64 !== held[63:0] || read_data128 !== held || read_data32 !== held[31:0])) begin
        errors++;
        $display("ERROR read data %h, expected %h", read_data128, held);
    end else if (expected_valid[1] && held_valid) begin
        reads_checked++;
    end

    // A write cycle of the macro returns the word it replaces.
    if (checking && old_valid && u_ram128.u_macro.rd_out !== old_word) begin
        errors++;
        $display("ERROR macro read %h in a write cycle, expected the old word %h", u_ram128.u_macro.rd_out, old_word);
    end
    old_valid <= enable && write;
    old_word  <= model[address];

    expected_valid[1] <= expected_valid[0];
    expected[1]       <= expected[0];
    expected_valid[0] <= enable && !write;
    expected[0]       <= model[address];
    if (enable && write)
        model[address] = write_data;

    // Every word used is written once before the random traffic.
    step++;
    enable     <= (step <= 16) || $urandom_range(3) != 0;
    write      <= (step <= 16) || $urandom_range(1) == 1;
    address    <= (step <= 16) ? 8'(step - 1) : 8'($urandom_range(15));
    write_data <= {$urandom, $urandom, $urandom, $urandom};
    if (step == 21)
        checking = 1'b1;
end

initial begin
    expected_valid[0] = 1'b0;
    expected_valid[1] = 1'b0;
    repeat (20000) @(posedge clk);
    if (errors == 0 && reads_checked > 5000)
        $display("PASS ram: %0d reads", reads_checked);
    else
        $fatal(1, "FAIL ram: %0d errors, %0d reads", errors, reads_checked);
    $finish;
end

endmodule
