// Output link. Beats from the beat bus enter a 16-entry FIFO, whose free
// entries every source checks before it issues work. The FIFO feeds two
// output registers in turn, and the pins take whichever one the read pointer
// selects, so fs_out_ready only steps the pointer and clears one valid flag.
// The last beat of a job result waits in the FIFO while the report queue is full.
module umx_link_out (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_reset,

    input  logic         beat_valid,
    input  logic         beat_last,
    input  logic         beat_job,
    input  logic [127:0] beat_data,
    output logic [5:0]   out_space,
    input  logic         report_space,

    output logic         fs_out_valid,
    input  logic         fs_out_ready,
    output logic         fs_out_last,
    output logic [127:0] fs_out_data,

    output logic         message_sent,
    output logic         message_job
);

localparam int DEPTH = 16;

// FIFO
logic         fifo_last [DEPTH];
logic         fifo_job  [DEPTH];
logic [127:0] fifo_data [DEPTH];
logic [3:0]   write_pointer;
logic [3:0]   read_pointer;
logic [4:0]   count;
logic [4:0]   count_next;
logic         fifo_pop;

always_ff @(posedge clk) begin
    if (beat_valid) begin
        fifo_last[write_pointer] <= beat_last;
        fifo_job[write_pointer]  <= beat_job;
        fifo_data[write_pointer] <= beat_data;
    end
end

always_comb begin
    count_next = count;
    if (beat_valid & ~fifo_pop)
        count_next = count + 5'd1;
    else if (fifo_pop & ~beat_valid)
        count_next = count - 5'd1;
end

always_ff @(posedge clk) begin
    if (reset) begin
        write_pointer <= 4'd0;
        read_pointer  <= 4'd0;
        count         <= 5'd0;
        out_space     <= 6'(DEPTH);
    end else begin
        if (beat_valid)
            write_pointer <= write_pointer + 4'd1;
        if (fifo_pop)
            read_pointer <= read_pointer + 4'd1;
        count     <= count_next;
        out_space <= 6'(DEPTH) - {1'b0, count_next};
    end
end

// Output registers
logic         slot_valid [2];
logic         slot_last  [2];
logic         slot_job   [2];
logic [127:0] slot_data  [2];
logic         slot_read;
logic         slot_write;
logic         head_waits;
logic         accept;

assign head_waits = fifo_last[read_pointer] & fifo_job[read_pointer] & ~report_space;
assign fifo_pop   = (count != 5'd0) & ~slot_valid[slot_write] & ~head_waits;
assign accept     = fs_out_valid & fs_out_ready;

// The last flag drives a pin, so it is reset like the valid flag.
always_ff @(posedge clk) begin
    if (port_reset) begin
        slot_last[0] <= 1'b0;
        slot_last[1] <= 1'b0;
    end else if (fifo_pop) begin
        slot_last[slot_write] <= fifo_last[read_pointer];
    end
end

always_ff @(posedge clk) begin
    if (fifo_pop) begin
        slot_job[slot_write]  <= fifo_job[read_pointer];
        slot_data[slot_write] <= fifo_data[read_pointer];
    end
end

always_ff @(posedge clk) begin
    if (reset)
        slot_write <= 1'b0;
    else if (fifo_pop)
        slot_write <= ~slot_write;
end

always_ff @(posedge clk) begin
    if (port_reset) begin
        slot_valid[0] <= 1'b0;
        slot_valid[1] <= 1'b0;
        slot_read     <= 1'b0;
    end else begin
        if (accept) begin
            slot_valid[slot_read] <= 1'b0;
            slot_read             <= ~slot_read;
        end
        if (fifo_pop)
            slot_valid[slot_write] <= 1'b1;
    end
end

assign fs_out_valid = slot_valid[slot_read];
assign fs_out_last  = slot_last[slot_read];
assign fs_out_data  = slot_data[slot_read];

// Message sent
// The slot that was just accepted is not refilled until the cycle after, so
// its last and job flags can still be read there.
logic accepted;

always_ff @(posedge clk) begin
    if (reset)
        accepted <= 1'b0;
    else
        accepted <= accept;
end

assign message_sent = accepted & slot_last[~slot_read];
assign message_job  = accepted & slot_last[~slot_read] & slot_job[~slot_read];

// FIFO checks
// Every source checks out_space before it issues, so a write into a full
// FIFO is a fault of the source.
always_ff @(posedge clk) begin
    if (!reset) begin
        assert (!(beat_valid && !fifo_pop && count == 5'(DEPTH)))
            else $error("output FIFO overflow");
    end
end

endmodule
