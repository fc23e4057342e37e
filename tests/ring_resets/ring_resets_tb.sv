// Ring reset crossings bench
`timescale 1ns/1ps

module ring_resets_tb;
  import jacksmelt_pkg::*;

  localparam real CLK_PERIOD = 7.518;
  localparam real RING_PERIOD = 50.0;
  localparam real CLK_OFFSET = 3.1;
  localparam real ANSWER_LIMIT = 25000.0;

  localparam logic [1:0] CONTROL_IDLE = 2'd0;
  localparam logic [1:0] CONTROL_RELEASE = 2'd1;
  localparam logic [1:0] CONTROL_ACCESS = 2'd2;
  localparam logic [1:0] CONTROL_SEND = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_IN_RESET = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;

  localparam logic [7:0] COMMAND_READ = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_BROADCAST_WRITE = 8'h03;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_UNKNOWN = 16'h0003;
  localparam logic [15:0] ADDRESS_TIME_NEXT_LOW = 16'h0005;
  localparam logic [15:0] ADDRESS_TIME_LOW = 16'h0007;
  localparam logic [15:0] ADDRESS_FOLD_STEP = 16'h0020;

  localparam logic [31:0] ID_VALUE = {16'h4A43, 8'h01, 8'(CHANNELS)};
  localparam logic [31:0] TIME_VALUE = 32'hA5C3_5A3C;
  localparam logic [31:0] FILL_VALUE = 32'h1357_9BDF;

  // Clocks
  // clk stops while clk_run is low and restarts with a rising edge, so every
  // trial starts from the same phase of clk against ring_clk.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clk_run = 1'b0;

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  always begin
    wait (clk_run);
    clk = 1'b1;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
    #(CLK_PERIOD / 2);
  end

  // Resets as at the top
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(1'b0),
    .rst_sync_n(ring_core_rst_n)
  );

  // Two branches of the clk reset tree
  // Each branch delays both edges of core_rst_n, so the regfile and the ring
  // interface can see the clk reset a fraction of a ring_clk period apart.
  real  regfile_delay = 0.0;
  real  ring_side_delay = 0.0;
  logic regfile_rst_n;
  logic ring_side_rst_n;

  always @(core_rst_n) begin
    regfile_rst_n <= #(regfile_delay) core_rst_n;
    ring_side_rst_n <= #(ring_side_delay) core_rst_n;
  end

  // Ring interface and register file
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire         clk_ready;
  wire         request;
  wire         request_write;
  wire  [15:0] request_address;
  wire  [31:0] request_data;
  wire         acknowledge;
  wire  [1:0]  acknowledge_status;
  wire  [31:0] acknowledge_data;

  ring_if u_ring_if (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .clk_rst_n(ring_side_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk_ready(clk_ready),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_status(acknowledge_status),
    .acknowledge_data(acknowledge_data)
  );

  logic [15:0] bin_count [4];
  logic [23:0] delay [1:3];
  logic [15:0] offset [1:3];
  logic [15:0] gain [1:3];
  logic [31:0] weight [1:3];
  logic [63:0] fold_read_data [4];

  initial begin
    for (int index = 0; index < 4; index++) begin
      bin_count[index] = '0;
      fold_read_data[index] = '0;
    end
    for (int index = 1; index <= 3; index++) begin
      delay[index] = '0;
      offset[index] = '0;
      gain[index] = '0;
      weight[index] = '0;
    end
  end

  wire                    run;
  wire                    coef_set;
  wire                    track_enable;
  wire [47:0]             time_next;
  wire                    time_arm;
  wire [31:0]             fold_step;
  wire [31:0]             fold_offset;
  wire [31:0]             track_step;
  wire [31:0]             track_range;
  wire [31:0]             track_threshold;
  wire [1:0]              cal_mode;
  wire [4:0]              cal_align;
  wire [15:0]             integration;
  wire [CHANNEL_BITS-1:0] range_first;
  wire [CHANNEL_BITS-1:0] range_last;
  wire [CHANNEL_BITS-1:0] probe;
  wire                    cal_start;
  wire                    coef_enable;
  wire                    coef_write;
  wire [7:0]              coef_address;
  wire [47:0]             coef_data;
  wire                    fold_enable;
  wire [7:0]              fold_address;
  wire                    swap_issued;
  wire [3:0]              wt_valid;
  wire                    wt_multiply;
  wire [CHANNEL_BITS-1:0] wt_channel;
  wire [31:0]             wt_data;
  wire                    bank_swap;
  wire [3:0]              requant_shift;

  regfile u_regfile (
    .clk(clk),
    .rst_n(regfile_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_status(acknowledge_status),
    .acknowledge_data(acknowledge_data),
    .clk_ready(clk_ready),
    .run(run),
    .coef_set(coef_set),
    .track_enable(track_enable),
    .time_next(time_next),
    .time_arm(time_arm),
    .fold_step(fold_step),
    .fold_offset(fold_offset),
    .track_step(track_step),
    .track_range(track_range),
    .track_threshold(track_threshold),
    .cal_mode(cal_mode),
    .cal_align(cal_align),
    .integration(integration),
    .range_first(range_first),
    .range_last(range_last),
    .probe(probe),
    .cal_start(cal_start),
    .timestamp(48'd0),
    .time_pending(1'b0),
    .running(1'b0),
    .spectrum_index(32'd0),
    .spectrum_next(32'd0),
    .spectrum_boundary(1'b0),
    .spectrum_position('0),
    .trim(32'd0),
    .track_error(32'd0),
    .bin_count(bin_count),
    .cal_state(3'd0),
    .completed(8'd0),
    .range_error(1'b0),
    .last_swap(32'd0),
    .delay(delay),
    .offset(offset),
    .gain(gain),
    .weight(weight),
    .overflow(4'd0),
    .fold_saturated(4'd0),
    .coef_enable(coef_enable),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_read_data(48'd0),
    .fold_enable(fold_enable),
    .fold_address(fold_address),
    .fold_read_data(fold_read_data),
    .solver_weight_valid(4'd0),
    .solver_weight_channel('0),
    .solver_weight_data(32'd0),
    .swap_request(1'b0),
    .swap_target(32'd0),
    .swap_issued(swap_issued),
    .wt_valid(wt_valid),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .requant_shift(requant_shift)
  );

  // Trial bookkeeping
  string   trial_name;
  realtime trial_start;
  int      trial_errors;
  int      failed_trials = 0;
  int      total_trials = 0;
  int      reported = 0;
  int      report_limit = 12;

  task automatic complain(input string text);
    trial_errors++;
    if (reported < report_limit) begin
      $display("ring_resets:   %s at %0.3f ns: %s", trial_name, $realtime - trial_start, text);
    end
    reported++;
  endtask

  // Collect the frames on ring_out
  logic [63:0] out_frames [64];
  int          out_lengths [64];
  int          out_count = 0;
  int          taken_count = 0;
  logic [63:0] out_bytes;
  int          out_position = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (out_position < 8) begin
        out_bytes[63 - 8 * out_position -: 8] = ring_out_data;
      end
      out_position++;
    end else if (out_position > 0) begin
      out_frames[out_count % 64] = out_bytes;
      out_lengths[out_count % 64] = out_position;
      out_count++;
      out_position = 0;
    end
  end

  // Send one frame, one byte a ring_clk cycle
  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command,
                            input logic [15:0] address, input logic [31:0] data);
    logic [63:0] frame;

    frame = {hop, command, address, data};
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // Take the next frame from ring_out within a limit
  task automatic take_frame(input real limit, output logic [63:0] frame, output bit found);
    realtime deadline;

    deadline = $realtime + limit;
    found = 1'b0;
    while (!found && ($realtime < deadline)) begin
      if (out_count > taken_count) begin
        frame = out_frames[taken_count % 64];
        if (out_lengths[taken_count % 64] != 8) begin
          complain($sformatf("frame of %0d bytes on ring_out", out_lengths[taken_count % 64]));
        end
        taken_count++;
        found = 1'b1;
      end else begin
        @(negedge ring_clk);
      end
    end
  endtask

  function automatic logic [63:0] response_frame(input logic [1:0] status, input logic write,
                                                 input logic [15:0] address, input logic [31:0] data);
    return {8'd0, 1'b1, status, 4'd0, write, address, data};
  endfunction

  // Check the answer to a request
  // The status may be the access's own or 01, and 01 is the only one allowed
  // when the clk side never acknowledged the access.
  bit access_acknowledged;

  task automatic expect_answer(input string what, input logic write, input logic [15:0] address,
                               input logic [31:0] request_value, input logic [1:0] own_status,
                               input logic [31:0] own_data, input bit in_reset_allowed);
    logic [63:0] frame;
    bit          found;
    logic [63:0] own;
    logic [63:0] in_reset;
    string       alternative;

    own = response_frame(own_status, write, address, own_data);
    in_reset = response_frame(STATUS_IN_RESET, write, address, request_value);
    take_frame(ANSWER_LIMIT, frame, found);
    if (!found) begin
      complain($sformatf("%s: no response within %0.0f us", what, ANSWER_LIMIT / 1000.0));
    end else if (in_reset_allowed && !access_acknowledged && (frame !== in_reset)) begin
      complain($sformatf("%s: response %h, expected %h (status 01, never acknowledged)", what, frame, in_reset));
    end else if ((frame !== own) && !(in_reset_allowed && (frame === in_reset))) begin
      alternative = "";
      if (in_reset_allowed) begin
        alternative = $sformatf(" or %h", in_reset);
      end
      complain($sformatf("%s: response %h, expected %h%s", what, frame, own, alternative));
    end
  endtask

  // Check a frame for a chip further down
  task automatic expect_forwarded(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] frame;
    bit          found;

    send_frame(8'd1, COMMAND_READ, address, data);
    take_frame(ANSWER_LIMIT, frame, found);
    if (!found) begin
      complain($sformatf("frame for the next chip not forwarded within %0.0f us", ANSWER_LIMIT / 1000.0));
    end else if (frame !== {8'd0, COMMAND_READ, address, data}) begin
      complain($sformatf("forwarded %h, expected %h", frame, {8'd0, COMMAND_READ, address, data}));
    end
  endtask

  // Reset pulses at set times of a trial
  realtime clk_pulse_at = -1.0;
  real     clk_pulse_width = 0.0;
  bit      clk_pulse_busy = 1'b0;
  event    clk_pulse_go;

  always @(clk_pulse_go) begin
    clk_pulse_busy = 1'b1;
    #(trial_start + clk_pulse_at - $realtime);
    rst_n = 1'b0;
    #(clk_pulse_width);
    rst_n = 1'b1;
    clk_pulse_busy = 1'b0;
  end

  realtime ring_pulse_at = -1.0;
  real     ring_pulse_width = 0.0;
  bit      ring_pulse_busy = 1'b0;
  event    ring_pulse_go;

  always @(ring_pulse_go) begin
    ring_pulse_busy = 1'b1;
    #(trial_start + ring_pulse_at - $realtime);
    ring_rst_n = 1'b0;
    #(ring_pulse_width);
    ring_rst_n = 1'b1;
    ring_pulse_busy = 1'b0;
  end

  // Model the capture window of the clk domain's reset state
  // clk_in_reset feeds several ring_clk flops. When it changes between
  // ring_clk edges, the next edge may find it within the setup window of some
  // of them and not of others. At that edge the request and response
  // registers are forced to the value they would take from the previous
  // state, while the access sequence takes the new one, and released at the
  // falling edge, after which they hold it as flops would.
  realtime ring_rise_time = -1.0;
  bit      window_armed = 1'b0;
  logic    stale_in_reset;
  logic    clk_in_reset_seen = 1'bx;
  int      divergent_captures = 0;

  always @(u_ring_if.clk_in_reset) begin
    if (!window_armed && ($realtime != ring_rise_time) && (clk_in_reset_seen !== 1'bx)
        && (u_ring_if.clk_in_reset !== 1'bx)) begin
      window_armed = 1'b1;
      stale_in_reset = clk_in_reset_seen;
    end
    clk_in_reset_seen = u_ring_if.clk_in_reset;
  end

  always @(posedge ring_clk) begin
    logic [1:0]  control_now;
    logic        acknowledged;
    logic        request_stale;
    logic [1:0]  status_stale;
    logic [31:0] data_stale;

    ring_rise_time = $realtime;
    if (window_armed) begin
      window_armed = 1'b0;
      if ((u_ring_if.ring_rst_n === 1'b1) && (u_ring_if.clk_in_reset !== stale_in_reset)) begin
        control_now = u_ring_if.control;
        acknowledged = u_ring_if.acknowledge_sync;

        request_stale = u_ring_if.request;
        case (control_now)
          CONTROL_IDLE: begin
            if (u_ring_if.frame_done && u_ring_if.executed && !stale_in_reset && !acknowledged) begin
              request_stale = 1'b1;
            end
          end
          CONTROL_RELEASE: begin
            if (!stale_in_reset && !acknowledged) begin
              request_stale = 1'b1;
            end
          end
          CONTROL_ACCESS: begin
            if (stale_in_reset || acknowledged) begin
              request_stale = 1'b0;
            end
          end
          default: begin
          end
        endcase

        status_stale = u_ring_if.response_status;
        data_stale = u_ring_if.response_data;
        if ((control_now != CONTROL_SEND) && u_ring_if.u_clock_gate.enable) begin
          if (stale_in_reset) begin
            status_stale = STATUS_IN_RESET;
            data_stale = u_ring_if.request_data;
          end else if ((control_now == CONTROL_ACCESS) && acknowledged) begin
            status_stale = u_ring_if.acknowledge_status;
            data_stale = ((u_ring_if.acknowledge_status == STATUS_OK) && !u_ring_if.request_write)
                         ? u_ring_if.acknowledge_data : u_ring_if.request_data;
          end
        end

        divergent_captures++;
        force u_ring_if.request = request_stale;
        force u_ring_if.response_status = status_stale;
        force u_ring_if.response_data = data_stale;
        @(negedge ring_clk);
        release u_ring_if.request;
        release u_ring_if.response_status;
        release u_ring_if.response_data;
      end
    end
  end

  // Hold the request's access until the clk side takes it
  // A change in the same time step as the request's fall counts, because the
  // clk side may already be taking the access at that point.
  bit          request_window = 1'b0;
  logic [48:0] request_held;
  realtime     request_fall_time = -1.0;

  always @(posedge request) begin
    request_window = 1'b1;
    request_held = {request_write, request_address, request_data};
  end

  always @(negedge request) begin
    if (request_window) begin
      request_window = 1'b0;
      request_fall_time = $realtime;
    end
  end

  always @(request_write or request_address or request_data) begin
    if ((request_window || (request_fall_time == $realtime))
        && ({request_write, request_address, request_data} !== request_held)) begin
      complain($sformatf("request access changed from %h to %h before the clk side took it",
                         request_held, {request_write, request_address, request_data}));
    end
  end

  // Record the access that the clk side takes
  bit          access_taken;
  logic [48:0] access_taken_value;
  realtime     capture_time;

  always @(posedge clk) begin
    if (!access_taken && (u_regfile.access === 3'd0) && (u_regfile.request_edge === 1'b1)) begin
      access_taken = 1'b1;
      access_taken_value = {request_write, request_address, request_data};
      capture_time = $realtime - trial_start;
      request_window = 1'b0;
    end
  end

  // Hold the outcome until the ring side takes it
  bit          acknowledge_window = 1'b0;
  logic [33:0] acknowledge_held;
  realtime     acknowledge_time;

  always @(posedge acknowledge) begin
    if (u_ring_if.control === CONTROL_ACCESS) begin
      acknowledge_window = 1'b1;
      acknowledge_held = {acknowledge_status, acknowledge_data};
      access_acknowledged = 1'b1;
      acknowledge_time = $realtime - trial_start;
    end
  end

  always @(acknowledge_status or acknowledge_data) begin
    if (acknowledge_window && ({acknowledge_status, acknowledge_data} !== acknowledge_held)) begin
      complain($sformatf("outcome changed from %h to %h before the ring side took it",
                         acknowledge_held, {acknowledge_status, acknowledge_data}));
    end
  end

  // Record the access sequence
  logic [1:0] control_seen = CONTROL_IDLE;
  realtime    enter_access_time;
  realtime    leave_access_time;
  realtime    leave_release_time;
  bit         release_seen;

  always @(u_ring_if.control) begin
    if (u_ring_if.control !== CONTROL_ACCESS) begin
      acknowledge_window = 1'b0;
    end
    if ((u_ring_if.control === CONTROL_ACCESS) && (control_seen !== CONTROL_ACCESS)) begin
      enter_access_time = $realtime - trial_start;
    end
    if ((control_seen === CONTROL_ACCESS) && (u_ring_if.control !== CONTROL_ACCESS)) begin
      leave_access_time = $realtime - trial_start;
    end
    if (u_ring_if.control === CONTROL_RELEASE) begin
      release_seen = 1'b1;
    end
    if ((control_seen === CONTROL_RELEASE) && (u_ring_if.control !== CONTROL_RELEASE)) begin
      leave_release_time = $realtime - trial_start;
    end
    control_seen = u_ring_if.control;
  end

  // Clear what a trial records about its access
  task automatic mark_access;
    access_taken = 1'b0;
    access_taken_value = 'x;
    access_acknowledged = 1'b0;
    release_seen = 1'b0;
    capture_time = -1.0;
    acknowledge_time = -1.0;
    enter_access_time = -1.0;
    leave_access_time = -1.0;
    leave_release_time = -1.0;
  endtask

  // Keep the sequence of the trial's own access
  realtime main_enter_access;
  realtime main_capture;
  realtime main_acknowledge;
  realtime main_leave_access;
  realtime main_leave_release;
  bit      main_release_seen;

  task automatic keep_access;
    main_enter_access = enter_access_time;
    main_capture = capture_time;
    main_acknowledge = acknowledge_time;
    main_leave_access = leave_access_time;
    main_leave_release = leave_release_time;
    main_release_seen = release_seen;
  endtask

  // Reset both domains and restart clk in phase
  task automatic start_trial(input string name);
    request_window = 1'b0;
    acknowledge_window = 1'b0;
    @(negedge ring_clk);
    trial_name = name;
    trial_errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_run = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(CLK_OFFSET);
    clk_run = 1'b1;
    repeat (2) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (!((clk_ready === 1'b1) && (u_ring_if.clk_in_reset === 1'b0))) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    trial_start = $realtime;
    taken_count = out_count;
    request_window = 1'b0;
    acknowledge_window = 1'b0;
    mark_access();
    if (clk_pulse_at >= 0.0) begin
      -> clk_pulse_go;
    end
    if (ring_pulse_at >= 0.0) begin
      -> ring_pulse_go;
    end
  endtask

  task automatic end_trial;
    while (clk_pulse_busy || ring_pulse_busy) begin
      @(negedge ring_clk);
    end
    total_trials++;
    if (trial_errors > 0) begin
      failed_trials++;
    end
  endtask

  // Wait for the clk domain to be seen out of reset again
  task automatic wait_ready;
    realtime deadline;

    while (clk_pulse_busy || ring_pulse_busy) begin
      @(negedge ring_clk);
    end
    repeat (4) @(negedge ring_clk);
    deadline = $realtime + ANSWER_LIMIT;
    while (!((clk_ready === 1'b1) && (u_ring_if.clk_in_reset === 1'b0)
             && (acknowledge === 1'b0) && (u_ring_if.control === CONTROL_IDLE))
           && ($realtime < deadline)) begin
      @(negedge ring_clk);
    end
    if ($realtime >= deadline) begin
      complain("ring interface not idle with the clk domain out of reset");
    end
  endtask

  // Scenarios
  localparam int SCENARIO_READ = 0;
  localparam int SCENARIO_RELEASE = 1;
  localparam int SCENARIO_RING = 2;
  localparam int SCENARIO_OUTCOME_ID = 3;
  localparam int SCENARIO_OUTCOME_REFUSED = 4;

  // Check the ring after the reset
  task automatic check_ring_works;
    wait_ready();
    send_frame(8'd0, COMMAND_READ, ADDRESS_ID, FILL_VALUE);
    expect_answer("later read of ID", 1'b0, ADDRESS_ID, FILL_VALUE, STATUS_OK, ID_VALUE, 1'b0);
    expect_forwarded(ADDRESS_TIME_LOW, FILL_VALUE);
  endtask

  task automatic run_trial(input int scenario, input string name);
    start_trial(name);
    case (scenario)
      SCENARIO_READ: begin
        repeat (2) @(negedge ring_clk);
        mark_access();
        send_frame(8'd0, COMMAND_READ, ADDRESS_ID, FILL_VALUE);
        expect_answer("read of ID", 1'b0, ADDRESS_ID, FILL_VALUE, STATUS_OK, ID_VALUE, clk_pulse_at >= 0.0);
        keep_access();
        check_ring_works();
      end
      SCENARIO_RELEASE: begin
        // Hold clk after the acknowledge of a broadcast write, so the
        // acknowledge is still high when the next frame ends. At 133 MHz it
        // falls before a frame can end, and RELEASE is not reached.
        repeat (2) @(negedge ring_clk);
        fork
          begin
            @(posedge acknowledge);
            clk_run = 1'b0;
          end
          send_frame(8'd0, COMMAND_BROADCAST_WRITE, ADDRESS_FOLD_STEP, FILL_VALUE);
        join
        repeat (4) @(negedge ring_clk);
        taken_count = out_count;
        mark_access();
        send_frame(8'd0, COMMAND_READ, ADDRESS_ID, FILL_VALUE);
        repeat (2) @(posedge ring_clk);
        #(CLK_OFFSET);
        clk_run = 1'b1;
        expect_answer("read of ID after RELEASE", 1'b0, ADDRESS_ID, FILL_VALUE, STATUS_OK, ID_VALUE,
                      clk_pulse_at >= 0.0);
        keep_access();
        check_ring_works();
      end
      SCENARIO_RING: begin
        repeat (2) @(negedge ring_clk);
        mark_access();
        send_frame(8'd0, COMMAND_WRITE, ADDRESS_TIME_NEXT_LOW, TIME_VALUE);
        if (ring_pulse_at < 0.0) begin
          expect_answer("write of TIME_NEXT_LOW", 1'b1, ADDRESS_TIME_NEXT_LOW, TIME_VALUE, STATUS_OK,
                        TIME_VALUE, 1'b0);
        end
        wait_ready();
        keep_access();
        if (access_taken && (access_taken_value !== {1'b1, ADDRESS_TIME_NEXT_LOW, TIME_VALUE})) begin
          complain($sformatf("clk side took access %h, sent %h", access_taken_value,
                             {1'b1, ADDRESS_TIME_NEXT_LOW, TIME_VALUE}));
        end

        // Read back what the access may have done
        taken_count = out_count;
        mark_access();
        send_frame(8'd0, COMMAND_READ, ADDRESS_TIME_NEXT_LOW, FILL_VALUE);
        expect_answer("read of TIME_NEXT_LOW", 1'b0, ADDRESS_TIME_NEXT_LOW, FILL_VALUE, STATUS_OK,
                      (time_next[31:0] === TIME_VALUE) ? TIME_VALUE : 32'd0, 1'b0);
        if ((time_next[31:0] !== TIME_VALUE) && (time_next[31:0] !== 32'd0)) begin
          complain($sformatf("TIME_NEXT_LOW holds %h", time_next[31:0]));
        end
        mark_access();
        send_frame(8'd0, COMMAND_READ, ADDRESS_CONTROL, FILL_VALUE);
        expect_answer("read of CONTROL", 1'b0, ADDRESS_CONTROL, FILL_VALUE, STATUS_OK, 32'd0, 1'b0);
        expect_forwarded(ADDRESS_TIME_LOW, FILL_VALUE);
      end
      SCENARIO_OUTCOME_ID: begin
        repeat (2) @(negedge ring_clk);
        mark_access();
        send_frame(8'd0, COMMAND_READ, ADDRESS_ID, FILL_VALUE);
        expect_answer("read of ID", 1'b0, ADDRESS_ID, FILL_VALUE, STATUS_OK, ID_VALUE, clk_pulse_at >= 0.0);
        keep_access();
      end
      default: begin
        repeat (2) @(negedge ring_clk);
        mark_access();
        send_frame(8'd0, COMMAND_READ, ADDRESS_UNKNOWN, FILL_VALUE);
        expect_answer("read of an unknown address", 1'b0, ADDRESS_UNKNOWN, FILL_VALUE, STATUS_REFUSED,
                      FILL_VALUE, clk_pulse_at >= 0.0);
        keep_access();
      end
    endcase
    end_trial();
  endtask

  // Reference trial of a scenario, without an injected reset
  // Every sweep is placed by the times of this trial, so a reference that
  // misses a step of the handshake fails the bench.
  task automatic run_reference(input int scenario, input string name);
    clk_pulse_at = -1.0;
    ring_pulse_at = -1.0;
    regfile_delay = 0.0;
    ring_side_delay = 0.0;
    run_trial(scenario, {name, " reference"});
    if ((main_enter_access < 0.0) || (main_capture < 0.0) || (main_acknowledge < 0.0) || (main_leave_access < 0.0)) begin
      complain("the access did not go through the whole handshake");
    end
    if (trial_errors > 0) begin
      $display("ring_resets: FAIL: reference trial of %s does not pass", name);
    end
  endtask

  // Sweep one reset pulse across a span of a trial
  task automatic sweep_clk_reset(input int scenario, input string name, input realtime first,
                                 input real step, input int count, input real width);
    int failed_before;

    failed_before = failed_trials;
    for (int index = 0; index < count; index++) begin
      clk_pulse_at = first + step * index;
      clk_pulse_width = width;
      run_trial(scenario, $sformatf("%s, rst_n %0.0f ns at %0.3f ns", name, width, clk_pulse_at));
    end
    clk_pulse_at = -1.0;
    $display("ring_resets: %s, rst_n low %0.0f ns, %0d offsets from %0.3f ns: %0d failed",
             name, width, count, first, failed_trials - failed_before);
  endtask

  realtime reference_enter_access;
  realtime reference_leave_release;
  realtime reference_capture;
  realtime reference_acknowledge;
  realtime reference_leave_access;

  initial begin
    int    reference_failures;
    real   widths [2];
    real   skews [4];

    $display("ring_resets: clk %0.3f ns, ring_clk %0.1f ns, responses within %0.0f us",
             CLK_PERIOD, RING_PERIOD, ANSWER_LIMIT / 1000.0);
    void'($value$plusargs("report=%d", report_limit));
    reference_failures = 0;
    widths[0] = 300.0;
    widths[1] = 20.0;

    // Reset of clk alone in IDLE and ACCESS
    run_reference(SCENARIO_READ, "addressed read");
    reference_failures += trial_errors;
    reference_enter_access = main_enter_access;
    $display("ring_resets: addressed read, reference: ACCESS from %0.3f ns, taken at %0.3f ns, acknowledged at %0.3f ns, left at %0.3f ns",
             main_enter_access, main_capture, main_acknowledge, main_leave_access);
    foreach (widths[index]) begin
      sweep_clk_reset(SCENARIO_READ, "IDLE", reference_enter_access - RING_PERIOD + 0.75, 2.0, 25, widths[index]);
      sweep_clk_reset(SCENARIO_READ, "ACCESS", reference_enter_access + 0.75, 2.0, 25, widths[index]);
    end

    // Reset of clk alone in RELEASE
    run_reference(SCENARIO_RELEASE, "read after a broadcast");
    reference_failures += trial_errors;
    reference_leave_release = main_leave_release;
    if (!main_release_seen) begin
      $display("ring_resets: FAIL: the read after a broadcast never reached RELEASE");
      reference_failures++;
    end
    $display("ring_resets: read after a broadcast, reference: RELEASE left at %0.3f ns", main_leave_release);
    foreach (widths[index]) begin
      sweep_clk_reset(SCENARIO_RELEASE, "RELEASE", reference_leave_release - RING_PERIOD + 0.75, 2.0, 25,
                      widths[index]);
    end

    // Reset of ring_clk alone around the edge that takes the access
    run_reference(SCENARIO_RING, "write of TIME_NEXT_LOW");
    reference_failures += trial_errors;
    reference_capture = main_capture;
    $display("ring_resets: write of TIME_NEXT_LOW, reference: taken at %0.3f ns", reference_capture);
    begin
      int failed_before;

      failed_before = failed_trials;
      for (int index = 0; index < 61; index++) begin
        ring_pulse_at = reference_capture - 3.0 * CLK_PERIOD + 0.25 + 0.5 * index;
        ring_pulse_width = 2.0 * RING_PERIOD;
        run_trial(SCENARIO_RING, $sformatf("TIME_NEXT_LOW, ring_rst_n at %0.3f ns", ring_pulse_at));
      end
      ring_pulse_at = -1.0;
      $display("ring_resets: write of TIME_NEXT_LOW, ring_rst_n low %0.0f ns, 61 offsets from %0.3f ns: %0d failed",
               2.0 * RING_PERIOD, reference_capture - 3.0 * CLK_PERIOD + 0.25, failed_trials - failed_before);
    end

    // Reset of clk alone with the two branches skewed
    skews[0] = 12.0;
    skews[1] = -12.0;
    skews[2] = 37.0;
    skews[3] = -37.0;
    for (int scenario = SCENARIO_OUTCOME_ID; scenario <= SCENARIO_OUTCOME_REFUSED; scenario++) begin
      string name;
      int    count;

      name = (scenario == SCENARIO_OUTCOME_ID) ? "read of ID" : "refused read";
      run_reference(scenario, name);
      reference_failures += trial_errors;
      reference_acknowledge = main_acknowledge;
      reference_leave_access = main_leave_access;
      $display("ring_resets: %s, reference: acknowledged at %0.3f ns, taken by the ring side at %0.3f ns",
               name, reference_acknowledge, reference_leave_access);
      count = $rtoi((reference_leave_access - reference_acknowledge + 30.0) / 2.5) + 1;
      for (int skew = 0; skew < 4; skew++) begin
        int    failed_before;
        string branch;

        if (skews[skew] > 0.0) begin
          regfile_delay = 0.0;
          ring_side_delay = skews[skew];
          branch = $sformatf("ring side %0.0f ns later", skews[skew]);
        end else begin
          regfile_delay = -skews[skew];
          ring_side_delay = 0.0;
          branch = $sformatf("regfile %0.0f ns later", -skews[skew]);
        end
        failed_before = failed_trials;
        for (int index = 0; index < count; index++) begin
          clk_pulse_at = reference_acknowledge - 20.25 + 2.5 * index;
          clk_pulse_width = 300.0;
          run_trial(scenario, $sformatf("%s, %s, rst_n at %0.3f ns", name, branch, clk_pulse_at));
        end
        clk_pulse_at = -1.0;
        $display("ring_resets: %s, clk reset reaching the %s, %0d offsets from %0.3f ns: %0d failed",
                 name, branch, count, reference_acknowledge - 20.25, failed_trials - failed_before);
      end
      regfile_delay = 0.0;
      ring_side_delay = 0.0;
    end

    $display("ring_resets: %0d trials, %0d failed, %0d divergent captures modelled", total_trials, failed_trials,
             divergent_captures);
    if (reported > report_limit) begin
      $display("ring_resets: %0d further errors not shown", reported - report_limit);
    end
    if ((failed_trials == 0) && (reference_failures == 0)) begin
      $display("RING RESETS PASS: %0d trials", total_trials);
    end else begin
      $display("RING RESETS FAIL: %0d of %0d trials failed", failed_trials, total_trials);
    end
    $finish;
  end

  // Stop a bench that does not finish
  initial begin
    #(50_000_000.0);
    $display("RING RESETS FAIL: simulation time limit reached");
    $finish;
  end

endmodule
