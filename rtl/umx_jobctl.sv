// Job control. Commands mark their pair in a 256-entry table, and a second
// command before the report marks it repeated. Each accepted job header enters
// a small queue in message order, and the job at its head is reported once its
// last result beat leaves on fs_out. Reports wait in a two-entry queue whose
// head drives the job_done pins, stamped with the hop count and the cycles
// since the last reference tick.
module umx_jobctl (
    input  logic        clk,
    input  logic        reset,
    input  logic        port_reset,
    input  logic        ref_tick,

    input  logic        job_cmd_valid,
    output logic        job_cmd_ready,
    input  logic [7:0]  job_cmd_pair,

    output logic        job_done_valid,
    input  logic        job_done_ready,
    output logic [7:0]  job_done_pair,
    output logic [1:0]  job_done_status,
    output logic [31:0] job_done_stamp,

    input  logic [7:0]  header_pair,
    output logic        header_commanded,
    input  logic        job_accepted,
    input  logic        job_error,
    input  logic        engine_started,
    input  logic [7:0]  job_pair,
    output logic        jobs_idle,
    output logic        report_space,

    input  logic        message_sent,
    input  logic        message_job
);

localparam int JOBS = 4;

// Command capture
logic       command_valid_raw;
logic       command_ready;
logic [7:0] command_pair;
logic       command;

always_ff @(posedge clk) begin
    command_valid_raw <= job_cmd_valid;
    command_pair      <= job_cmd_pair;
end

always_ff @(posedge clk) begin
    if (reset)
        command_ready <= 1'b0;
    else
        command_ready <= job_cmd_ready;
end

always_ff @(posedge clk) begin
    job_cmd_ready <= ~port_reset;
end

assign command = command_valid_raw & command_ready;

// Job queue
logic [7:0] queue_pair  [JOBS];
logic       queue_error [JOBS];
logic       queue_valid [JOBS];
logic [1:0] queue_head;
logic [1:0] queue_tail;
logic [1:0] queue_newest;
logic       report;
logic [7:0] report_pair;
logic [1:0] report_status;

assign report       = message_sent & message_job;
assign queue_newest = queue_tail - 2'd1;
assign report_pair  = queue_pair[queue_head];

always_ff @(posedge clk) begin
    if (reset) begin
        queue_head <= 2'd0;
        queue_tail <= 2'd0;
        for (int i = 0; i < JOBS; i++)
            queue_valid[i] <= 1'b0;
    end else begin
        if (report) begin
            queue_valid[queue_head] <= 1'b0;
            queue_head              <= queue_head + 2'd1;
        end
        if (job_accepted) begin
            queue_valid[queue_tail] <= 1'b1;
            queue_tail              <= queue_tail + 2'd1;
        end
    end
end

// The error of a message arrives at its last beat, so it belongs to the newest
// job. A new header in the same cycle is pushed behind it.
always_ff @(posedge clk) begin
    if (job_accepted) begin
        queue_pair[queue_tail]  <= header_pair;
        queue_error[queue_tail] <= 1'b0;
    end
    if (job_error && queue_valid[queue_newest])
        queue_error[queue_newest] <= 1'b1;
end

assign jobs_idle = ~(queue_valid[0] | queue_valid[1] | queue_valid[2] | queue_valid[3]);

// Command table
logic [255:0] commanded;
logic [255:0] repeated;

always_ff @(posedge clk) begin
    if (reset) begin
        commanded <= '0;
        repeated  <= '0;
    end else begin
        for (int i = 0; i < 256; i++) begin
            if (report && report_pair == 8'(i)) begin
                commanded[i] <= command && command_pair == 8'(i);
                repeated[i]  <= 1'b0;
            end else if (command && command_pair == 8'(i)) begin
                commanded[i] <= 1'b1;
                if (commanded[i])
                    repeated[i] <= 1'b1;
            end
        end
    end
end

assign report_status = {repeated[report_pair], queue_error[queue_head]};

// Header check
// The answer is registered, since the ingest samples it two cycles after
// header_pair settles. A command still in capture counts, because a header
// can reach the ingest in the cycle after its command was taken.
logic running;
logic listed;

always_comb begin
    running = 1'b0;
    for (int i = 0; i < JOBS; i++)
        running = running | (queue_valid[i] & queue_pair[i] == header_pair);
end

assign listed = commanded[header_pair] | (command & command_pair == header_pair);

always_ff @(posedge clk) begin
    if (reset)
        header_commanded <= 1'b0;
    else
        header_commanded <= listed & ~running;
end

// Reference tick
logic        tick_synchronized;
logic        tick_previous;
logic        tick_edge;
logic [15:0] hop_count;
logic [21:0] cycle_count;
logic [31:0] stamp;

// The synchronizer runs through reset, so nothing but ref_tick reaches its
// first stage. tick_previous resets high, so a tick that is already high at
// the end of reset is not counted as a new hop.
umx_sync u_tick_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ref_tick),
    .data_out (tick_synchronized)
);

always_ff @(posedge clk) begin
    if (reset)
        tick_previous <= 1'b1;
    else
        tick_previous <= tick_synchronized;
end

assign tick_edge = tick_synchronized & ~tick_previous;

always_ff @(posedge clk) begin
    if (reset) begin
        hop_count   <= 16'd0;
        cycle_count <= 22'd0;
    end else if (tick_edge) begin
        hop_count   <= hop_count + 16'd1;
        cycle_count <= 22'd0;
    end else if (cycle_count != '1) begin
        cycle_count <= cycle_count + 22'd1;
    end
end

assign stamp = {hop_count, cycle_count[21:6]};

// Report queue
logic        spare_valid;
logic [7:0]  spare_pair;
logic [1:0]  spare_status;
logic [31:0] spare_stamp;
logic        report_taken;
logic        head_from_spare;
logic        head_from_report;
logic        spare_from_report;

assign report_taken      = job_done_valid & job_done_ready;
assign report_space      = ~spare_valid;
assign head_from_spare   = report_taken & spare_valid;
assign head_from_report  = report & ~spare_valid & (report_taken | ~job_done_valid);
assign spare_from_report = report & job_done_valid & ~head_from_report;

always_ff @(posedge clk) begin
    if (port_reset)
        job_done_valid <= 1'b0;
    else if (report_taken)
        job_done_valid <= spare_valid | report;
    else if (report)
        job_done_valid <= 1'b1;
end

always_ff @(posedge clk) begin
    if (reset)
        spare_valid <= 1'b0;
    else if (report_taken)
        spare_valid <= spare_valid & report;
    else if (report)
        spare_valid <= job_done_valid;
end

always_ff @(posedge clk) begin
    if (head_from_spare) begin
        job_done_pair   <= spare_pair;
        job_done_status <= spare_status;
        job_done_stamp  <= spare_stamp;
    end else if (head_from_report) begin
        job_done_pair   <= report_pair;
        job_done_status <= report_status;
        job_done_stamp  <= stamp;
    end
end

always_ff @(posedge clk) begin
    if (spare_from_report) begin
        spare_pair   <= report_pair;
        spare_status <= report_status;
        spare_stamp  <= stamp;
    end
end

// Job control checks
// Jobs start and finish in the order of their headers, at most four are open,
// and a job's last beat never leaves without room for its report.
logic [1:0] queue_started;

always_ff @(posedge clk) begin
    if (reset)
        queue_started <= 2'd0;
    else if (engine_started)
        queue_started <= queue_started + 2'd1;
end

always_ff @(posedge clk) begin
    if (!reset) begin
        assert (!engine_started || (queue_valid[queue_started] && queue_pair[queue_started] == job_pair))
            else $error("engine started a job out of order");
        assert (!job_accepted || !queue_valid[queue_tail] || report)
            else $error("job queue overflow");
        assert (!report || queue_valid[queue_head])
            else $error("job result with no job");
        assert (!report || !spare_valid || report_taken)
            else $error("report queue overflow");
    end
end

endmodule
