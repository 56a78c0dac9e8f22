// Trial top: the upmixer block with its ports brought out and a 64-bit feedthrough over it
module trialtop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ref_tick,

    input  logic         fs_in_valid,
    output logic         fs_in_ready,
    input  logic         fs_in_last,
    input  logic [127:0] fs_in_data,

    output logic         fs_out_valid,
    input  logic         fs_out_ready,
    output logic         fs_out_last,
    output logic [127:0] fs_out_data,

    input  logic         job_cmd_valid,
    output logic         job_cmd_ready,
    input  logic [7:0]   job_cmd_pair,

    output logic         job_done_valid,
    input  logic         job_done_ready,
    output logic [7:0]   job_done_pair,
    output logic [1:0]   job_done_status,
    output logic [31:0]  job_done_stamp,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic [63:0]  thru_in,
    output logic [63:0]  thru_out
);

  upmixer u_upmixer (
      .clk             (clk),
      .rst_n           (rst_n),
      .ref_tick        (ref_tick),
      .fs_in_valid     (fs_in_valid),
      .fs_in_ready     (fs_in_ready),
      .fs_in_last      (fs_in_last),
      .fs_in_data      (fs_in_data),
      .fs_out_valid    (fs_out_valid),
      .fs_out_ready    (fs_out_ready),
      .fs_out_last     (fs_out_last),
      .fs_out_data     (fs_out_data),
      .job_cmd_valid   (job_cmd_valid),
      .job_cmd_ready   (job_cmd_ready),
      .job_cmd_pair    (job_cmd_pair),
      .job_done_valid  (job_done_valid),
      .job_done_ready  (job_done_ready),
      .job_done_pair   (job_done_pair),
      .job_done_status (job_done_status),
      .job_done_stamp  (job_done_stamp),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
  );

  // Feedthrough, routed over the block on M9
  assign thru_out = thru_in;

endmodule
