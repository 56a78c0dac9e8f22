// Input link. Every fs_in bit lands in a capture flop with no logic ahead of
// it, and fs_in_ready comes from a flop. A captured beat goes straight to the
// ingest when it is ready and the buffer is empty, else into a two-entry
// buffer. Ready is computed as though every cycle it shows brings a beat, which
// keeps fs_in_valid off the ready path and still sustains one beat a cycle.
module umx_link_in (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_reset,

    input  logic         fs_in_valid,
    output logic         fs_in_ready,
    input  logic         fs_in_last,
    input  logic [127:0] fs_in_data,

    output logic         link_valid,
    input  logic         link_ready,
    output logic         link_last,
    output logic [127:0] link_data
);

// Capture
logic         capture_valid_raw;
logic         capture_ready;
logic         capture_last;
logic [127:0] capture_data;
logic         capture_valid;

always_ff @(posedge clk) begin
    capture_valid_raw <= fs_in_valid;
    capture_last      <= fs_in_last;
    capture_data      <= fs_in_data;
end

always_ff @(posedge clk) begin
    if (reset)
        capture_ready <= 1'b0;
    else
        capture_ready <= fs_in_ready;
end

assign capture_valid = capture_valid_raw & capture_ready;

// Buffer
logic         entry_last [2];
logic [127:0] entry_data [2];
logic [1:0]   count;
logic         head;
logic         tail;

logic         buffer_pop;
logic         buffer_push;
logic         bypass;
logic [1:0]   count_next;

assign bypass      = capture_valid & (count == 2'd0) & link_ready;
assign buffer_push = capture_valid & ~bypass;
assign buffer_pop  = (count != 2'd0) & link_ready;

always_comb begin
    count_next = count;
    if (buffer_push & ~buffer_pop)
        count_next = count + 2'd1;
    else if (buffer_pop & ~buffer_push)
        count_next = count - 2'd1;
end

always_ff @(posedge clk) begin
    if (reset) begin
        count <= 2'd0;
        head  <= 1'b0;
        tail  <= 1'b0;
    end else begin
        count <= count_next;
        if (buffer_pop)
            head <= ~head;
        if (buffer_push)
            tail <= ~tail;
    end
end

always_ff @(posedge clk) begin
    if (buffer_push) begin
        entry_last[tail] <= capture_last;
        entry_data[tail] <= capture_data;
    end
end

// Ingest side
assign link_valid = (count != 2'd0) | capture_valid;
assign link_last  = (count != 2'd0) ? entry_last[head] : capture_last;
assign link_data  = (count != 2'd0) ? entry_data[head] : capture_data;

// Ready
// A beat taken in the next cycle reaches the buffer one cycle after that, so
// the entries held after this edge and a beat in capture must leave one free.
// The beat in capture is assumed whenever ready is shown.
logic [2:0] committed;
logic       room;

assign committed = {1'b0, count_next} + {2'b00, fs_in_ready};
assign room      = committed <= 3'd1;

always_ff @(posedge clk) begin
    if (port_reset)
        fs_in_ready <= 1'b0;
    else
        fs_in_ready <= room;
end

// Link checks
// The buffer must never be asked to take a beat while both entries are held.
always_ff @(posedge clk) begin
    if (!reset) begin
        assert (!(buffer_push && !buffer_pop && count == 2'd2))
            else $error("input link buffer overflow");
    end
end

endmodule
