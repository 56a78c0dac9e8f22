`timescale 1ns / 1ps

// Self-checking top-level testbench of the upmixer
module upmixer_tb;

  // Sizes and limits
  localparam int BEAT_LIMIT = 1 << 19;
  localparam int REPORT_LIMIT = 1 << 12;
  localparam int COMMAND_LIMIT = 1 << 12;
  localparam int TICK_LIMIT = 1 << 12;
  localparam int IDLE_LIMIT = 40000;
  localparam int PRINT_LIMIT = 6;
  localparam int RESET_LOW_CYCLES = 8;
  localparam int RESET_DELAY = 4;
  localparam int TICK_HIGH_NS = 45;

  // Empty array entries carry a first digit that no vector line can have.
  localparam logic [131:0] EMPTY_BEAT = {4'hF, 128'h0};
  localparam logic [31:0] EMPTY_REPORT = 32'hFFFF_FFFF;

  // Expected beat kinds
  localparam byte KIND_DATA = 0;
  localparam byte KIND_CAPABILITY = 1;

  // Message types
  localparam logic [3:0] TYPE_JOB = 4'h1;
  localparam logic [3:0] TYPE_WRITE = 4'h2;
  localparam logic [3:0] TYPE_READ = 4'h3;

  // Register map
  localparam int REGISTER_FIRST = 'h100;
  localparam int REGISTER_COUNT = 'h51;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ref_tick;
  logic         fs_in_valid = 1'b0;
  wire          fs_in_ready;
  logic         fs_in_last = 1'b0;
  logic [127:0] fs_in_data = '0;
  wire          fs_out_valid;
  logic         fs_out_ready = 1'b0;
  wire          fs_out_last;
  wire  [127:0] fs_out_data;
  logic         job_cmd_valid = 1'b0;
  wire          job_cmd_ready;
  logic [7:0]   job_cmd_pair = '0;
  wire          job_done_valid;
  logic         job_done_ready = 1'b0;
  wire  [7:0]   job_done_pair;
  wire  [1:0]   job_done_status;
  wire  [31:0]  job_done_stamp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
`ifdef TRIALTOP
  logic [63:0]  thru_in = '0;
  wire  [63:0]  thru_out;
`endif

`ifdef TRIALTOP
  trialtop dut (
    .thru_in         (thru_in),
    .thru_out        (thru_out),
`else
  upmixer dut (
`endif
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

  // Clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

`ifdef TRIALTOP
  // Feedthrough check
  // A walking one and then a walking zero, so that every bit rises and falls.
  // All 64 outputs are compared at each step to catch a stuck or swapped bit.
  // Gate netlists have zero-delay cells, so each step waits briefly to settle.
  localparam realtime THRU_SETTLE_NS = 0.1;
  // The count is a module variable because the simulator lost a block-local
  // one across the delays.
  bit thru_checked = 1'b0;
  int thru_wrong_steps = 0;

  initial begin : feedthrough_check
    logic [63:0] base;
    for (int level = 0; level < 2; level++) begin
      base = (level == 0) ? '0 : '1;
      for (int position = 0; position <= 64; position++) begin
        thru_in = (position < 64) ? base ^ (64'd1 << position) : base;
        #(THRU_SETTLE_NS);
        for (int b = 0; b < 64; b++)
          if (thru_out[b] !== thru_in[b]) begin
            note_failure($sformatf("feedthrough bit %0d: thru_out %h for thru_in %h", b, thru_out, thru_in));
            thru_wrong_steps = thru_wrong_steps + 1;
            break;
          end
      end
    end
    if (thru_wrong_steps == 0)
      $display("NOTE feedthrough: every bit of thru_out followed thru_in up and down");
    thru_checked = 1'b1;
  end
`endif

  // Run settings
  string test_name;
  string case_name;
  int    seed;

  int in_gap_percent;
  int in_gap_max;
  int out_ready_percent;
  int out_stall_max;
  int done_ready_percent;
  int done_stall_max;
  bit out_hold = 1'b0;
  bit done_hold = 1'b0;

  // Sequencing flags, written by the main sequence at falling edges
  int  generation = 0;
  bit  link_enable = 1'b0;
  bit  checking = 1'b0;
  bit  command_force = 1'b0;
  logic [7:0] command_force_pair = 8'h00;
  bit  tick_enable = 1'b0;
  int  tick_interval_min = 1500;
  int  tick_interval_max = 2600;

  // Program: beats to send, beats and reports to expect
  logic [131:0] in_beat     [BEAT_LIMIT];
  int           in_barrier  [BEAT_LIMIT];
  int           next_barrier = 0;
  int           last_unknown_end = 0;
  int           in_next_job [BEAT_LIMIT];
  int           in_count = 0;
  logic [131:0] out_beat    [BEAT_LIMIT];
  byte          out_kind    [BEAT_LIMIT];
  int           out_count = 0;
  logic [9:0]   done_report [REPORT_LIMIT];
  int           done_count = 0;

  // Commands in case.txt order, the commands and reports that each fs_in
  // beat waits for, and the beat from which each command may go
  logic [7:0]   command_pair    [COMMAND_LIMIT];
  int           command_place   [COMMAND_LIMIT];
  int           command_start   [COMMAND_LIMIT];
  int           command_reports [COMMAND_LIMIT];
  int           command_count = 0;
  int           in_command_need [BEAT_LIMIT];
  int           in_report_need  [BEAT_LIMIT];

  // Vector file buffers
  logic [131:0] file_beat   [BEAT_LIMIT];
  logic [31:0]  file_report [REPORT_LIMIT];

  // Results
  int    in_moved_total = 0;
  int    out_moved_total = 0;
  int    done_moved_total = 0;
  int    commands_moved_total = 0;
  int    releases = 0;
  int    first_cycle_commands = 0;
  int    first_cycle_beats = 0;
  bit    was_in_reset = 1'b0;
  int    stamps_checked = 0;
  int    failures = 0;
  string first_failure = "";
  bit    run_over = 1'b0;
  int    lanes_read = 0;
  longint cycle = 0;

  // Random numbers
  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(input int base, input int stream);
    logic [31:0] state;
    state = 32'(base) * 32'd2654435761 + 32'(stream) * 32'd40503 + 32'h1234_5677;
    if (state == 0)
      state = 32'h1;
    return scramble(scramble(state));
  endfunction

  // Cycle count
  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset model
  // The internal reset acts on the edge that follows the fourth edge to
  // sample rst_n low, so the block is in reset at edge E when rst_n was low
  // at edge E - 4.
  logic [RESET_DELAY-1:0] rst_history = '1;
  bit reset_seen = 1'b0;

  always @(posedge clk)
    rst_history <= {rst_history[RESET_DELAY-2:0], rst_n};

  wire in_reset = (rst_history[RESET_DELAY-1] !== 1'b1);

  always @(posedge clk)
    if (in_reset)
      reset_seen <= 1'b1;

  // Accesses taken in the first cycle after each reset
  always @(posedge clk) begin : release_count
    was_in_reset <= in_reset;
    if (reset_seen && was_in_reset && !in_reset) begin
      releases <= releases + 1;
      if (job_cmd_valid && job_cmd_ready === 1'b1)
        first_cycle_commands <= first_cycle_commands + 1;
      if (fs_in_valid && fs_in_ready === 1'b1)
        first_cycle_beats <= first_cycle_beats + 1;
    end
  end

  // Protocol checks
  logic         out_held = 1'b0;
  logic         out_held_last;
  logic [127:0] out_held_data;
  logic         done_held = 1'b0;
  logic [41:0]  done_held_report;

  always @(posedge clk) begin : protocol_check
    if (reset_seen && in_reset) begin
      if (fs_in_ready !== 1'b0)
        note_failure("fs_in_ready not low while the internal reset is asserted");
      if (job_cmd_ready !== 1'b0)
        note_failure("job_cmd_ready not low while the internal reset is asserted");
      if (fs_out_valid !== 1'b0)
        note_failure("fs_out_valid not low while the internal reset is asserted");
      if (job_done_valid !== 1'b0)
        note_failure("job_done_valid not low while the internal reset is asserted");
    end

    if (reset_seen && !in_reset) begin
      if (job_cmd_ready !== 1'b1)
        note_failure("job_cmd_ready low outside reset");
      if ($isunknown({fs_in_ready, fs_out_valid, job_done_valid}))
        note_failure("unknown value on fs_in_ready, fs_out_valid or job_done_valid");
      if (fs_out_valid === 1'b1 && $isunknown({fs_out_last, fs_out_data}))
        note_failure("unknown value on fs_out data while valid");
      if (job_done_valid === 1'b1 && $isunknown({job_done_pair, job_done_status, job_done_stamp}))
        note_failure("unknown value on a job_done report while valid");

      if (out_held && fs_out_valid !== 1'b1)
        note_failure("fs_out_valid dropped before fs_out_ready");
      if (out_held && fs_out_valid === 1'b1 && {fs_out_last, fs_out_data} !== {out_held_last, out_held_data})
        note_failure("fs_out beat changed while waiting for fs_out_ready");
      if (done_held && job_done_valid !== 1'b1)
        note_failure("job_done_valid dropped before job_done_ready");
      if (done_held && job_done_valid === 1'b1 &&
          {job_done_pair, job_done_status, job_done_stamp} !== done_held_report)
        note_failure("job_done report changed while waiting for job_done_ready");
    end

    out_held <= reset_seen && !in_reset && fs_out_valid === 1'b1 && fs_out_ready !== 1'b1;
    out_held_last <= fs_out_last;
    out_held_data <= fs_out_data;
    done_held <= reset_seen && !in_reset && job_done_valid === 1'b1 && job_done_ready !== 1'b1;
    done_held_report <= {job_done_pair, job_done_status, job_done_stamp};
  end

  // Station reference tick
  int     tick_wait;
  int     tick_count = 0;
  longint tick_cycle [TICK_LIMIT];
  int     tick_generation = 0;
  logic   tick_sample = 1'b0;
  logic [31:0] tick_random;

  initial begin : tick_source
    ref_tick = 1'b0;
    tick_wait = 0;
    wait (period_ns > 0.0);
    forever begin
      @(negedge clk);
      if (!tick_enable) begin
        tick_wait = 64;
      end else if (tick_wait > 0) begin
        tick_wait = tick_wait - 1;
      end else begin
        #(period_ns * 0.3);
        ref_tick = 1'b1;
        #(TICK_HIGH_NS);
        ref_tick = 1'b0;
        tick_random = scramble(tick_random);
        tick_wait = tick_interval_min + int'(tick_random % 32'(tick_interval_max - tick_interval_min + 1));
      end
    end
  end

  always @(posedge clk) begin : tick_monitor
    if (tick_generation != generation) begin
      tick_generation <= generation;
      tick_count <= 0;
    end else if (ref_tick === 1'b1 && tick_sample !== 1'b1 && tick_count < TICK_LIMIT - 1) begin
      tick_cycle[tick_count + 1] <= cycle;
      tick_count <= tick_count + 1;
    end
    tick_sample <= ref_tick;
  end

  function automatic int ticks_by(input longint at_cycle);
    int count;
    count = 0;
    for (int i = 1; i <= tick_count; i++)
      if (tick_cycle[i] <= at_cycle)
        count = i;
    return count;
  endfunction

  // Job command driver
  int  command_generation = 0;
  int  command_next = 0;
  logic [31:0] command_random;

  // Input stream driver
  int  in_generation = 0;
  int  in_position = 0;
  int  in_gap = 0;
  logic [31:0] in_random;

  // Output stream monitor
  int     out_generation = 0;
  int     out_position = 0;
  int     out_message_beat = 0;
  logic [3:0] out_message_type = 4'h0;
  int     results_done = 0;
  longint result_cycle [REPORT_LIMIT];
  int     out_stall = 0;
  logic [31:0] out_random;

  // Report monitor
  int     done_generation = 0;
  int     done_position = 0;
  int     pair_reported [256] = '{default: 0};
  longint report_cycle [REPORT_LIMIT];
  int     done_stall = 0;
  bit     hop_base_known = 1'b0;
  logic [15:0] hop_base = 16'h0;
  logic [31:0] done_random;

  // A command goes once the header of the last job before its place has been
  // sent and its pair has given every report that the model gave before it.
  // Later commands wait behind it, so they leave in case.txt order.
  function automatic bit command_may_go(input int index, input bit restart);
    if ((restart ? 0 : in_position) < command_start[index])
      return 1'b0;
    return (restart ? 0 : pair_reported[command_pair[index]]) >= command_reports[index];
  endfunction

  always @(posedge clk) begin : command_driver
    int next;
    bit restart;

    next = command_next;
    restart = (command_generation != generation);

    if (restart) begin
      command_generation <= generation;
      next = 0;
    end else if (job_cmd_valid && job_cmd_ready === 1'b1 && !command_force) begin
      commands_moved_total <= commands_moved_total + 1;
      next = next + 1;
    end

    command_random = scramble(command_random);

    if (command_force && !restart) begin
      job_cmd_valid <= 1'b1;
      job_cmd_pair <= command_force_pair;
    end else if (link_enable && next < command_count && command_may_go(next, restart)) begin
      job_cmd_valid <= 1'b1;
      job_cmd_pair <= command_pair[next];
    end else begin
      job_cmd_valid <= 1'b0;
      job_cmd_pair <= command_random[7:0];
    end

    command_next <= next;
  end

  // An uncommanded job also waits for its pair's earlier reports, so that it
  // meets no command still open for an earlier job.
  function automatic bit beat_may_go(input int position, input bit restart);
    if (in_barrier[position] > (restart ? 0 : out_position))
      return 1'b0;
    if (in_command_need[position] > (restart ? 0 : command_next))
      return 1'b0;
    return (restart ? 0 : pair_reported[in_beat[position][7:0]]) >= in_report_need[position];
  endfunction

  always @(posedge clk) begin : input_driver
    int position;
    int gap;
    bit restart;
    bit holding;

    position = in_position;
    gap = in_gap;
    restart = (in_generation != generation);
    holding = !restart && fs_in_valid && fs_in_ready !== 1'b1;

    if (restart) begin
      in_generation <= generation;
      position = 0;
      gap = 0;
    end else if (fs_in_valid && fs_in_ready === 1'b1) begin
      in_moved_total <= in_moved_total + 1;
      position = position + 1;
      in_random = scramble(in_random);
      gap = 0;
      if (int'(in_random % 100) < in_gap_percent)
        gap = 1 + int'((in_random >> 8) % 32'(in_gap_max));
    end else if (!fs_in_valid && gap > 0) begin
      gap = gap - 1;
    end

    if (holding) begin
    end else if (link_enable && gap == 0 && position < in_count && beat_may_go(position, restart)) begin
      fs_in_valid <= 1'b1;
      fs_in_last <= in_beat[position][128];
      fs_in_data <= in_beat[position][127:0];
    end else begin
      in_random = scramble(in_random);
      fs_in_valid <= 1'b0;
      fs_in_last <= in_random[0];
      fs_in_data <= {4{in_random}};
    end

    in_position <= position;
    in_gap <= gap;
  end

  // Output ready and report ready
  // A draw gives -1 for ready, 0 for not ready, or the length of a stall.
  function automatic int ready_draw(input logic [31:0] state, input int percent, input int stall_max);
    if (percent >= 100)
      return -1;
    if (stall_max > 0 && state[31:24] == 8'h00)
      return 1 + int'({16'h0, state[23:8]} % 32'(stall_max));
    return (int'(state[7:0]) * 100 < percent * 256) ? -1 : 0;
  endfunction

  always @(posedge clk) begin : output_ready_driver
    logic [31:0] state;
    int          draw;
    state = scramble(out_random);
    draw = ready_draw(state, out_ready_percent, out_stall_max);
    out_random <= state;
    if (out_stall > 0)
      out_stall <= out_stall - 1;
    else if (draw > 0)
      out_stall <= draw;
    fs_out_ready <= !out_hold && out_stall == 0 && draw < 0;
  end

  always @(posedge clk) begin : done_ready_driver
    logic [31:0] state;
    int          draw;
    state = scramble(done_random);
    draw = ready_draw(state, done_ready_percent, done_stall_max);
    done_random <= state;
    if (done_stall > 0)
      done_stall <= done_stall - 1;
    else if (draw > 0)
      done_stall <= draw;
    job_done_ready <= !done_hold && done_stall == 0 && draw < 0;
  end

  // Output stream monitor
  function automatic string section_name(input logic [3:0] kind, input int beat);
    if (beat == 0)
      return "header";
    if (kind == TYPE_JOB) begin
      if (beat <= 128)
        return $sformatf("context beat %0d", beat - 1);
      if (beat <= 384)
        return $sformatf("audio beat %0d", beat - 129);
      return $sformatf("tail beat %0d", beat - 385);
    end
    return $sformatf("word %0d", beat - 1);
  endfunction

  always @(posedge clk) begin : output_monitor
    logic [131:0] expected;
    logic [128:0] got;
    logic [3:0]   kind;
    int           beat;

    if (out_generation != generation) begin
      out_generation <= generation;
      out_position <= 0;
      out_message_beat <= 0;
      results_done <= 0;
    end else if (checking && fs_out_valid === 1'b1 && fs_out_ready === 1'b1) begin
      out_moved_total <= out_moved_total + 1;
      got = {fs_out_last, fs_out_data};
      beat = out_message_beat;
      kind = (beat == 0) ? fs_out_data[127:124] : out_message_type;
      if (beat == 0)
        out_message_type <= fs_out_data[127:124];

      if (out_position >= out_count) begin
        note_failure($sformatf("fs_out beat %0d beyond the %0d expected: got %h", out_position, out_count, got));
      end else begin
        expected = out_beat[out_position];
        if (out_kind[out_position] == KIND_CAPABILITY) begin
          lanes_read <= int'(fs_out_data[7:4]);
          if (fs_out_last !== expected[128] || fs_out_data[127:32] !== 96'h0 || fs_out_data[15:8] !== 8'h01 ||
              !(fs_out_data[3:0] inside {4'hA, 4'hB}) || !(fs_out_data[7:4] inside {4'h1, 4'h2}))
            note_failure($sformatf("capability word %h: expected version 1, revision A or B, 1 or 2 lanes", got));
        end else if (got !== expected[128:0]) begin
          note_failure($sformatf("fs_out beat %0d (%s of a type %0d message): expected %h, got %h",
                                 out_position, section_name(kind, beat), kind, expected[128:0], got));
        end
      end

      if (fs_out_last === 1'b1) begin
        out_message_beat <= 0;
        if (kind == TYPE_JOB && results_done < REPORT_LIMIT) begin
          result_cycle[results_done] <= cycle;
          results_done <= results_done + 1;
        end
      end else begin
        out_message_beat <= beat + 1;
      end
      out_position <= out_position + 1;
    end
  end

  // Most commands outstanding at once
  int outstanding_peak = 0;
  longint outstanding_peak_cycle = 0;

  always @(posedge clk) begin : outstanding_count
    if (checking && command_generation == generation && done_generation == generation &&
        command_next - done_position > outstanding_peak) begin
      outstanding_peak <= command_next - done_position;
      outstanding_peak_cycle <= cycle;
    end
  end

  // Report hold
  // While two finished jobs wait for their reports, the next result runs up
  // to its last audio beat, and none of its tail beats may be offered.
  localparam int RESULT_TAIL_BEAT = 385;

  always @(posedge clk) begin : report_hold_check
    if (checking && out_generation == generation && done_generation == generation &&
        fs_out_valid === 1'b1 && out_message_type == TYPE_JOB && out_message_beat >= RESULT_TAIL_BEAT &&
        results_done - done_position >= 2)
      note_failure($sformatf("fs_out beat %0d (%s of a result) offered while %0d reports wait",
                             out_position, section_name(TYPE_JOB, out_message_beat), results_done - done_position));
  end

  // Report monitor
  localparam longint STAMP_EARLY = 2;
  localparam longint STAMP_LATE = 12;
  localparam longint SYNC_MIN = 1;
  localparam longint SYNC_MAX = 6;

  task automatic check_stamp(input int report, input logic [31:0] stamp);
    longint done_at;
    int     lowest;
    int     highest;
    int     hop;
    longint since_low;
    longint since_high;
    int     part_low;
    int     part_high;

    done_at = result_cycle[report];
    lowest = ticks_by(done_at - STAMP_EARLY - SYNC_MAX);
    highest = ticks_by(done_at + STAMP_LATE - SYNC_MIN);
    if (!hop_base_known) begin
      if (lowest != highest)
        return;
      hop_base_known = 1'b1;
      hop_base = stamp[31:16] - 16'(lowest);
    end

    stamps_checked = stamps_checked + 1;
    hop = int'(16'(stamp[31:16] - hop_base));
    if (hop < lowest || hop > highest) begin
      note_failure($sformatf("report %0d stamp %h: hop count %0d ticks on from reset, expected %0d to %0d",
                             report, stamp, hop, lowest, highest));
      return;
    end
    if (hop == 0)
      return;

    since_low = done_at - STAMP_EARLY - SYNC_MAX - tick_cycle[hop];
    since_high = done_at + STAMP_LATE - SYNC_MIN - tick_cycle[hop];
    part_low = (since_low < 0) ? 0 : int'(since_low >>> 6);
    part_high = int'(since_high >>> 6);
    if (part_low > 65535)
      part_low = 65535;
    if (part_high > 65535)
      part_high = 65535;
    if (int'(stamp[15:0]) < part_low || int'(stamp[15:0]) > part_high)
      note_failure($sformatf("report %0d stamp %h: cycle part %0d, expected %0d to %0d",
                             report, stamp, stamp[15:0], part_low, part_high));
  endtask

  always @(posedge clk) begin : report_monitor
    logic [9:0] expected;

    if (done_generation != generation) begin
      done_generation <= generation;
      done_position <= 0;
      hop_base_known = 1'b0;
      for (int p = 0; p < 256; p++)
        pair_reported[p] <= 0;
    end else if (checking) begin
      if (job_done_valid === 1'b1 && done_position >= results_done)
        note_failure($sformatf("report %0d offered before its job's last result beat", done_position));
      if (results_done - done_position > 2)
        note_failure($sformatf("%0d finished jobs without a report taken, at most 2 may wait", results_done - done_position));

      if (job_done_valid === 1'b1 && job_done_ready === 1'b1) begin
        done_moved_total <= done_moved_total + 1;
        if (done_position >= done_count) begin
          note_failure($sformatf("report %0d beyond the %0d expected: pair %h status %b",
                                 done_position, done_count, job_done_pair, job_done_status));
        end else begin
          expected = done_report[done_position];
          if ({job_done_status, job_done_pair} !== expected)
            note_failure($sformatf("report %0d: expected pair %h status %b, got pair %h status %b",
                                   done_position, expected[7:0], expected[9:8], job_done_pair, job_done_status));
          if (done_position < results_done)
            check_stamp(done_position, job_done_stamp);
        end
        report_cycle[done_position] <= cycle;
        pair_reported[job_done_pair] <= pair_reported[job_done_pair] + 1;
        done_position <= done_position + 1;
      end
    end
  end

  // Failure reporting
  function automatic void note_failure(input string text);
    if (run_over)
      return;
    failures = failures + 1;
    if (failures == 1)
      first_failure = text;
    if (failures <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // A simulator may run on to the end of the time step after $finish, so
  // the caller is parked here and later failures are dropped.
  task automatic finish_run();
    if (run_over)
      forever @(posedge clk);
`ifdef TRIALTOP
    if (!thru_checked)
      note_failure("feedthrough check unfinished at the end of the run");
`endif
    run_over = 1'b1;
    $display("NOTE %0d reset releases, %0d commands and %0d fs_in beats taken in the first cycle after one",
             releases, first_cycle_commands, first_cycle_beats);
    $display("NOTE %0d report stamps checked against %0d ticks", stamps_checked, tick_count);
    $display("NOTE at most %0d commands outstanding at once, first at cycle %0d", outstanding_peak, outstanding_peak_cycle);
    $display("SUMMARY test %s: %0d fs_in beats, %0d fs_out beats, %0d reports, %0d commands, %0d cycles, %0d failures",
             test_name, in_moved_total, out_moved_total, done_moved_total, commands_moved_total, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s", first_failure);
    $finish;
    forever @(posedge clk);
  endtask

  task automatic abort_run(input string text);
    note_failure(text);
    finish_run();
  endtask

  // Watchdog
  int idle_cycles = 0;
  longint cycle_limit = 400000;

  always @(posedge clk) begin : watchdog
    if ((fs_in_valid && fs_in_ready === 1'b1) || (fs_out_valid === 1'b1 && fs_out_ready) ||
        (job_done_valid === 1'b1 && job_done_ready) || !link_enable || out_hold || done_hold)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles > IDLE_LIMIT)
      abort_run($sformatf("watchdog: nothing moved for %0d cycles, fs_in beat %0d of %0d, fs_out beat %0d of %0d, report %0d of %0d",
                          IDLE_LIMIT, in_position, in_count, out_position, out_count, done_position, done_count));
    if (cycle > cycle_limit)
      abort_run($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // Program building
  function automatic logic [31:0] reset_value(input int address);
    int index;
    int center;
    int left;
    int right;
    if (address == 'h102 || address == 'h103)
      return 32'd2;
    if (address == 'h104)
      return 32'hA75B_1135;
    if (address >= 'h120 && address < 'h140) begin
      index = address - 'h120;
      center = 1023 - 128 * ((index > 16) ? index - 16 : 16 - index);
      if (center < 0)
        center = 0;
      left = (64 * index > 1023) ? 1023 : 64 * index;
      right = (64 * (31 - index) > 1023) ? 1023 : 64 * (31 - index);
      return {2'b00, 10'(right), 10'(left), 10'(center)};
    end
    if (address >= 'h140 && address < 'h150) begin
      index = address - 'h140;
      return {12'h000, 10'(48 * index), 10'(1023 - 48 * index)};
    end
    return 32'h0;
  endfunction

  function automatic void program_clear();
    next_barrier = 0;
    last_unknown_end = 0;
    in_count = 0;
    out_count = 0;
    done_count = 0;
    command_count = 0;
  endfunction

  function automatic void program_index();
    bit at_start;
    int next;
    int last_job;
    int command;
    next = in_count;
    for (int i = in_count - 1; i >= 0; i--) begin
      at_start = (i == 0) || in_beat[i - 1][128];
      if (at_start && in_beat[i][127:124] == TYPE_JOB)
        next = i;
      in_next_job[i] = next;
    end

    last_job = -1;
    command = 0;
    for (int i = 0; i < in_count; i++) begin
      while (command < command_count && command_place[command] == i) begin
        command_start[command] = last_job + 1;
        command = command + 1;
      end
      in_command_need[i] = command;
      if (in_next_job[i] == i)
        last_job = i;
    end
  endfunction

  // The bench waits for the answer of its own reads before the next message,
  // because the order of a read answer and a later write is not specified.
  function automatic void add_read(input int address, input int count, input bit reset_values);
    logic [127:0] header;
    header = {TYPE_READ, 92'h0, 16'(count), 16'(address)};
    in_beat[in_count] = {4'h1, header};
    in_report_need[in_count] = 0;
    in_barrier[in_count] = next_barrier;
    in_count = in_count + 1;
    out_beat[out_count] = {4'h0, header};
    out_kind[out_count] = KIND_DATA;
    out_count = out_count + 1;
    for (int i = 0; i < count; i++) begin
      out_beat[out_count] = {3'b000, i == count - 1, 96'h0, reset_values ? reset_value(address + i) : 32'h0};
      out_kind[out_count] = (reset_values && address + i == 'h100) ? KIND_CAPABILITY : KIND_DATA;
      out_count = out_count + 1;
    end
    next_barrier = out_count;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      abort_run($sformatf("missing vector file %s", path));
    $fclose(handle);
  endtask

  task automatic read_beats(input string path, output int count);
    for (int i = 0; i < BEAT_LIMIT; i++)
      file_beat[i] = EMPTY_BEAT;
    require_file(path);
    $readmemh(path, file_beat);
    count = 0;
    while (count < BEAT_LIMIT && file_beat[count] !== EMPTY_BEAT) begin
      if ($isunknown(file_beat[count]) || file_beat[count][131:129] != 3'b000)
        abort_run($sformatf("%s line %0d is not a beat", path, count + 1));
      count = count + 1;
    end
    if (count == 0)
      abort_run($sformatf("%s holds no beats", path));
    if (count == BEAT_LIMIT)
      abort_run($sformatf("%s holds more than %0d beats", path, BEAT_LIMIT - 1));
  endtask

  task automatic read_reports(input string path, output int count);
    for (int i = 0; i < REPORT_LIMIT; i++)
      file_report[i] = EMPTY_REPORT;
    require_file(path);
    $readmemh(path, file_report);
    count = 0;
    while (count < REPORT_LIMIT && file_report[count] !== EMPTY_REPORT) begin
      if ($isunknown(file_report[count]) || file_report[count][31:10] != 0)
        abort_run($sformatf("%s line %0d is not a report", path, count + 1));
      count = count + 1;
    end
    if (count == REPORT_LIMIT)
      abort_run($sformatf("%s holds more than %0d reports", path, REPORT_LIMIT - 1));
  endtask

  // Case description
  // Each line of case.txt names a message of fs_in.hex by its first beat and
  // beat count, or a command sent before the job that starts at a beat.
  task automatic check_message(input string path, input int line_number, input string word,
                               input int first, input int position, input int count, input int pair);
    logic [3:0] kind;
    int         start;
    start = first + position;
    if (position < 0 || count < 1 || start + count > in_count)
      abort_run($sformatf("%s line %0d: %s %0d %0d lies outside fs_in.hex", path, line_number, word, position, count));
    if (start != first && in_beat[start - 1][128] !== 1'b1)
      abort_run($sformatf("%s line %0d: beat %0d does not start a message", path, line_number, position));
    for (int i = start; i < start + count - 1; i++)
      if (in_beat[i][128] !== 1'b0)
        abort_run($sformatf("%s line %0d: message at beat %0d ends early", path, line_number, position));
    if (in_beat[start + count - 1][128] !== 1'b1)
      abort_run($sformatf("%s line %0d: message at beat %0d has no last beat", path, line_number, position));
    kind = in_beat[start][127:124];
    if ((word == "job" && (kind != TYPE_JOB || int'(in_beat[start][7:0]) != pair)) ||
        (word == "write" && kind != TYPE_WRITE) || (word == "read" && kind != TYPE_READ) ||
        (word == "unknown" && kind inside {TYPE_JOB, TYPE_WRITE, TYPE_READ}))
      abort_run($sformatf("%s line %0d: header at beat %0d does not match '%s'", path, line_number, position, word));
  endtask

  task automatic add_case(input string folder, input string prefix);
    string base;
    string path;
    string line;
    string word;
    int    handle;
    int    line_number;
    int    count;
    int    first;
    int    reports;
    int    position;
    int    length;
    int    pair;
    int    covered;
    bit    pending [256];
    int    jobs_commanded [256];

    base = {"tests/cases/", folder, "/", prefix};
    for (int p = 0; p < 256; p++) begin
      pending[p] = 1'b0;
      jobs_commanded[p] = 0;
    end

    first = in_count;
    read_beats({base, "fs_in.hex"}, count);
    for (int i = 0; i < count; i++) begin
      in_beat[first + i] = file_beat[i];
      in_barrier[first + i] = (i == 0) ? next_barrier : 0;
      in_report_need[first + i] = 0;
    end
    next_barrier = 0;
    in_count = first + count;

    path = {base, "case.txt"};
    require_file(path);
    handle = $fopen(path, "r");
    line_number = 0;
    covered = 0;
    while ($fgets(line, handle) != 0) begin
      line_number = line_number + 1;
      word = "";
      position = -1;
      length = -1;
      pair = -1;
      void'($sscanf(line, "%s %d %d %d", word, position, length, pair));
      if (word == "")
        continue;
      if (word == "command") begin
        if (length != 0 || pair < 0 || pair > 255 || command_count >= COMMAND_LIMIT)
          abort_run($sformatf("%s line %0d: not understood", path, line_number));
        if (position != covered || position >= count)
          abort_run($sformatf("%s line %0d: command before beat %0d, expected one before the message at beat %0d",
                              path, line_number, position, covered));
        command_pair[command_count] = 8'(pair);
        command_place[command_count] = first + position;
        command_reports[command_count] = jobs_commanded[pair];
        command_count = command_count + 1;
        pending[pair] = 1'b1;
      end else if (word inside {"job", "write", "read", "unknown"}) begin
        if (position != covered)
          abort_run($sformatf("%s line %0d: message at beat %0d, expected one at beat %0d", path, line_number, position, covered));
        if ((word == "job") != (pair >= 0))
          abort_run($sformatf("%s line %0d: not understood", path, line_number));
        check_message(path, line_number, word, first, position, length, pair);
        if (word == "unknown")
          last_unknown_end = first + position + length;
        if (word == "job" && pending[pair]) begin
          jobs_commanded[pair] = jobs_commanded[pair] + 1;
          pending[pair] = 1'b0;
        end else if (word == "job") begin
          in_report_need[first + position] = jobs_commanded[pair];
        end
        covered = position + length;
      end else begin
        abort_run($sformatf("%s line %0d: not understood", path, line_number));
      end
    end
    $fclose(handle);
    if (covered != count)
      abort_run($sformatf("%s describes %0d of the %0d beats of fs_in.hex", path, covered, count));
    for (int p = 0; p < 256; p++)
      if (pending[p])
        abort_run($sformatf("%s: a command for pair %0d is followed by no job of that pair", path, p));
    program_index();

    read_reports({base, "done.hex"}, reports);
    for (int i = 0; i < reports; i++)
      done_report[done_count + i] = file_report[i][9:0];
    done_count = done_count + reports;

    first = out_count;
    read_beats({base, "fs_out.hex"}, count);
    for (int i = 0; i < count; i++) begin
      out_beat[first + i] = file_beat[i];
      out_kind[first + i] = KIND_DATA;
    end
    out_count = first + count;
  endtask

  // Sequencing
  // reset_begin is called at a falling edge and returns once the internal
  // reset is asserted. reset_end holds rst_n low for the minimum time and
  // restarts the drivers on the fourth edge after rst_n rises, so the new
  // program's first beat and command are offered in the first cycle after
  // the internal reset ends.
  task automatic reset_begin();
    rst_n = 1'b0;
    checking = 1'b0;
    tick_enable = 1'b0;
    repeat (RESET_DELAY) @(negedge clk);
    link_enable = 1'b0;
    command_force = 1'b0;
  endtask

  task automatic reset_end();
    if (command_count > 0 && command_start[0] == 0 && command_reports[0] == 0) begin
      command_force_pair = command_pair[0];
      command_force = 1'b1;
    end
    repeat (RESET_LOW_CYCLES - RESET_DELAY) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DELAY - 1) @(negedge clk);
    generation = generation + 1;
    command_force = 1'b0;
    out_hold = 1'b0;
    link_enable = 1'b1;
    checking = 1'b1;
    tick_enable = tick_interval_max > 0;
    @(negedge clk);
  endtask

  task automatic wait_program_done();
    wait (in_position == in_count && out_position == out_count && done_position == done_count);
    repeat (400) @(negedge clk);
  endtask

  // The first reset is held from time zero for a random number of cycles
  // beyond the minimum, while the data inputs toggle at random.
  task automatic initial_reset();
    logic [31:0] state;
    state = seed_state(seed, 7);
    rst_n = 1'b0;
    repeat (int'(state % 16)) @(negedge clk);
    reset_begin();
  endtask

  function automatic void set_stalls(input int in_percent, input int out_percent, input int done_percent);
    in_gap_percent = in_percent;
    in_gap_max = 12;
    out_ready_percent = out_percent;
    out_stall_max = (out_percent < 100) ? 200 : 0;
    done_ready_percent = done_percent;
    done_stall_max = (done_percent < 100) ? 400 : 0;
  endfunction

  task automatic build_program(input string folder, input string prefix);
    program_clear();
    add_read(REGISTER_FIRST, REGISTER_COUNT, 1'b1);
    add_case(folder, prefix);
  endtask

  // Runs
  task automatic run_plain(input string name);
    initial_reset();
    build_program(name, "");
    reset_end();
    wait_program_done();
  endtask

  task automatic run_workload();
    longint longest;
    run_plain("workload");
    if (done_position < 4)
      abort_run($sformatf("workload gave %0d reports, at least 4 are needed for a steady-state interval", done_position));
    longest = 0;
    for (int i = 2; i + 1 < done_position; i++)
      if (report_cycle[i + 1] - report_cycle[i] > longest)
        longest = report_cycle[i + 1] - report_cycle[i];
    $display("FIGURE pair_hop_cycles %0d", longest);
    $display("FIGURE butterfly_lanes %0d", lanes_read);
  endtask

  // Index of the last beat of the next job result still to come
  function automatic int next_result_end();
    logic [3:0] kind;
    kind = (out_message_beat == 0) ? 4'h0 : out_message_type;
    for (int i = out_position; i < out_count; i++) begin
      if (i == out_position ? out_message_beat == 0 : out_beat[i - 1][128])
        kind = out_beat[i][127:124];
      if (out_beat[i][128] && kind == TYPE_JOB)
        return i;
    end
    return out_count;
  endfunction

  // Reports are held from the first finished job until two wait and fs_out
  // has stopped for a while. The next result must have stopped exactly at its
  // first tail beat.
  task automatic run_backpressure();
    int waited;
    int last_beat;
    int tail_beat;
    int still;
    int seen;
    set_stalls(30, 60, 50);
    initial_reset();
    build_program(case_name, "");
    reset_end();
    wait (results_done > 0);
    @(negedge clk);
    done_hold = 1'b1;
    waited = 0;
    while (results_done - done_position < 2 && waited < 15000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (results_done - done_position < 2)
      abort_run($sformatf("reports held for %0d cycles, but two finished jobs never waited", waited));
    last_beat = next_result_end();
    if (last_beat >= out_count)
      abort_run("no job result follows the two that wait for their reports");
    tail_beat = last_beat - 255;
    still = 0;
    while (still < 2000) begin
      seen = out_position;
      @(negedge clk);
      waited = waited + 1;
      still = (out_position == seen) ? still + 1 : 0;
    end
    $display("NOTE reports held for %0d cycles with %0d finished jobs waiting, fs_out stopped at beat %0d, the next result's tail starts at beat %0d",
             waited, results_done - done_position, out_position, tail_beat);
    if (out_position != tail_beat)
      note_failure($sformatf("with two reports waiting fs_out stopped at beat %0d, expected the stop at beat %0d, the next result's first tail beat",
                             out_position, tail_beat));
    done_hold = 1'b0;
    wait_program_done();
  endtask

  // The pairs case runs 512 jobs, far beyond the usual cycle limit. Every
  // pair must be listed in done.hex and reported as often as it is listed.
  // fs_out_ready is high on half the cycles, without long stalls. The output
  // FIFO then fills during pass 1 and stops the pass at issue, each job at
  // other bins, so some jobs stop just before bin 256.
  task automatic run_pairs();
    int listed [256];
    int wrong;
    int first_wrong;
    cycle_limit = 3200000;
    set_stalls(0, 50, 100);
    out_stall_max = 0;
    initial_reset();
    build_program("pairs", "");
    for (int p = 0; p < 256; p++)
      listed[p] = 0;
    for (int i = 0; i < done_count; i++)
      listed[done_report[i][7:0]] = listed[done_report[i][7:0]] + 1;
    for (int p = 0; p < 256; p++)
      if (listed[p] == 0)
        abort_run($sformatf("pair %0d has no report in done.hex", p));
    reset_end();
    wait_program_done();

    if (outstanding_peak < 256)
      note_failure($sformatf("at most %0d commands were outstanding at once, where every pair should be", outstanding_peak));
    wrong = 0;
    first_wrong = -1;
    for (int p = 0; p < 256; p++)
      if (pair_reported[p] != listed[p]) begin
        wrong = wrong + 1;
        if (first_wrong < 0)
          first_wrong = p;
      end
    if (wrong > 0)
      note_failure($sformatf("%0d pairs not reported as often as done.hex lists them, the first is pair %0d with %0d reports of %0d",
                             wrong, first_wrong, pair_reported[first_wrong], listed[first_wrong]));
  endtask

  task automatic run_errors();
    initial_reset();
    build_program("errors", "");
    done_hold = 1'b1;
    reset_end();
    wait (in_position >= last_unknown_end);
    repeat (200) @(negedge clk);
    done_hold = 1'b0;
    wait_program_done();
  endtask

  // Reset scenarios, each from the first segment of the reset case
  localparam int SCENARIO_JOB = 0;
  localparam int SCENARIO_INPUT = 1;
  localparam int SCENARIO_OUTPUT = 2;
  localparam int SCENARIO_REPORT = 3;

  task automatic reset_in_scenario(input int scenario);
    int job;
    job = in_next_job[0];
    case (scenario)
      SCENARIO_JOB: begin
        wait (in_position > job + 257);
        repeat (1000) @(negedge clk);
      end
      SCENARIO_INPUT: begin
        wait (in_position > job + 20);
        @(negedge clk);
        while (!(fs_in_valid && fs_in_ready === 1'b0))
          @(negedge clk);
      end
      SCENARIO_OUTPUT: begin
        wait (out_message_type == TYPE_JOB && out_message_beat > 40);
        @(negedge clk);
        out_hold = 1'b1;
        while (fs_out_valid !== 1'b1)
          @(negedge clk);
        repeat (3) @(negedge clk);
      end
      default: begin
        wait (job_done_valid === 1'b1);
        repeat (20) @(negedge clk);
      end
    endcase
    $display("NOTE reset at cycle %0d, scenario %0d: fs_in beat %0d, fs_out beat %0d, report %0d",
             cycle, scenario, in_position, out_position, done_position);
    reset_begin();
  endtask

  task automatic run_reset();
    tick_interval_max = 0;
    initial_reset();
    for (int scenario = SCENARIO_JOB; scenario <= SCENARIO_REPORT; scenario++) begin
      build_program("reset", "seg0_");
      done_hold = (scenario == SCENARIO_REPORT);
      reset_end();
      reset_in_scenario(scenario);
    end
    build_program("reset", "seg1_");
    done_hold = 1'b0;
    reset_end();
    wait_program_done();
  endtask

  // Resets at random times under random stalls, one of them straight after
  // the previous reset ends
  task automatic run_reset_random();
    logic [31:0] state;
    state = seed_state(seed, 8);
    tick_interval_max = 0;
    set_stalls(20, 70, 70);
    initial_reset();
    for (int round = 0; round < 4; round++) begin
      build_program("reset", "seg0_");
      reset_end();
      state = scramble(state);
      if (round != 2)
        repeat (int'(state % 9000)) @(negedge clk);
      $display("NOTE reset at cycle %0d: fs_in beat %0d, fs_out beat %0d, report %0d",
               cycle, in_position, out_position, done_position);
      reset_begin();
    end
    build_program("reset", "seg1_");
    reset_end();
    wait_program_done();
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    command_random = seed_state(seed, 1);
    in_random = seed_state(seed, 2);
    out_random = seed_state(seed, 3);
    done_random = seed_state(seed, 4);
    tick_random = seed_state(seed, 5);
    set_stalls(0, 100, 100);

    case (test_name)
      "workload":     run_workload();
      "config":       run_plain("config");
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "levels":       run_plain("levels");
      "tones":        run_plain("tones");
      "pairs":        run_pairs();
      "reset":        run_reset();
      "resetrandom":  run_reset_random();
      default:        abort_run($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
