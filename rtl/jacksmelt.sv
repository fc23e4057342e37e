// Jacksmelt-CHN top level
module jacksmelt
  import jacksmelt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  adc_lane0,
  input  logic [7:0]  adc_lane1,
  input  logic [7:0]  adc_lane2,
  input  logic [7:0]  adc_lane3,
  input  logic        pps,
  output logic [63:0] stream_data,
  output logic        stream_valid,
  output logic        stream_first,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        tck,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Clocks and resets
  logic       core_clk;
  logic       ring_core_clk;
  logic [3:0] partition_test_clk;
  logic       core_rst_n;
  logic       ring_core_rst_n;

  test_clocks u_test_clocks (
    .clk(clk),
    .ring_clk(ring_clk),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .ring_core_clk(ring_core_clk),
    .partition_test_clk(partition_test_clk)
  );

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_core_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_core_rst_n)
  );

  // Sample path and timestamp
  logic [7:0]  adc_sample [4];
  logic        pps_sample;
  logic        run;
  logic        coef_set;
  logic [47:0] time_next;
  logic        time_arm;
  logic [47:0] timestamp;
  logic        time_pending;
  logic        run_sample;
  logic        spectrum_start;
  logic        running;
  logic [31:0] spectrum_index;
  logic [31:0] spectrum_next;
  logic        spectrum_boundary;
  logic [BRANCH_BITS-1:0] spectrum_position;
  logic        spectrum_boundary_next;

  adc_capture u_adc_capture (
    .clk(core_clk),
    .adc_lane0(adc_lane0),
    .adc_lane1(adc_lane1),
    .adc_lane2(adc_lane2),
    .adc_lane3(adc_lane3),
    .pps(pps),
    .adc_sample(adc_sample),
    .pps_sample(pps_sample)
  );

  timebase u_timebase (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .pps_sample(pps_sample),
    .run(run),
    .time_next(time_next),
    .time_arm(time_arm),
    .timestamp(timestamp),
    .time_pending(time_pending),
    .run_sample(run_sample),
    .spectrum_start(spectrum_start),
    .running(running),
    .spectrum_index(spectrum_index),
    .spectrum_next(spectrum_next),
    .spectrum_boundary(spectrum_boundary),
    .spectrum_position(spectrum_position),
    .spectrum_boundary_next(spectrum_boundary_next)
  );

  // Coefficients
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_address;
  logic [47:0] coef_data;
  logic [47:0] coef_read_data;
  logic [47:0] coef_word;
  logic        partition_start;
  logic        partition_run;

  coef_store u_coef_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .branch(timestamp[BRANCH_BITS-1:0]),
    .run_sample(run_sample),
    .spectrum_start(spectrum_start),
    .coef_set(coef_set),
    .access_enable(coef_enable),
    .access_write(coef_write),
    .access_address(coef_address),
    .access_data(coef_data),
    .access_read_data(coef_read_data),
    .coef_word(coef_word),
    .partition_start(partition_start),
    .partition_run(partition_run)
  );

  // Partitions
  logic [3:0]              wt_valid;
  logic                    wt_multiply;
  logic [CHANNEL_BITS-1:0] wt_channel;
  logic [31:0]             wt_data;
  logic                    bank_swap;
  logic [3:0]              requant_shift;
  logic [3:0]              chan_valid;
  logic [3:0]              chan_first;
  logic [15:0]             chan_data [4];
  logic [3:0]              chan_overflow;

  channelizer u_chan0 (
    .clk(clk),
    .test_clk(partition_test_clk[0]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .adc_sample(adc_sample[0]),
    .coef_word(coef_word),
    .spectrum_start(partition_start),
    .run(partition_run),
    .requant_shift(requant_shift),
    .wt_valid(wt_valid[0]),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .chan_valid(chan_valid[0]),
    .chan_first(chan_first[0]),
    .chan_data(chan_data[0]),
    .overflow(chan_overflow[0])
  );

  channelizer u_chan1 (
    .clk(clk),
    .test_clk(partition_test_clk[1]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .adc_sample(adc_sample[1]),
    .coef_word(coef_word),
    .spectrum_start(partition_start),
    .run(partition_run),
    .requant_shift(requant_shift),
    .wt_valid(wt_valid[1]),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .chan_valid(chan_valid[1]),
    .chan_first(chan_first[1]),
    .chan_data(chan_data[1]),
    .overflow(chan_overflow[1])
  );

  channelizer u_chan2 (
    .clk(clk),
    .test_clk(partition_test_clk[2]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .adc_sample(adc_sample[2]),
    .coef_word(coef_word),
    .spectrum_start(partition_start),
    .run(partition_run),
    .requant_shift(requant_shift),
    .wt_valid(wt_valid[2]),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .chan_valid(chan_valid[2]),
    .chan_first(chan_first[2]),
    .chan_data(chan_data[2]),
    .overflow(chan_overflow[2])
  );

  channelizer u_chan3 (
    .clk(clk),
    .test_clk(partition_test_clk[3]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .adc_sample(adc_sample[3]),
    .coef_word(coef_word),
    .spectrum_start(partition_start),
    .run(partition_run),
    .requant_shift(requant_shift),
    .wt_valid(wt_valid[3]),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .chan_valid(chan_valid[3]),
    .chan_first(chan_first[3]),
    .chan_data(chan_data[3]),
    .overflow(chan_overflow[3])
  );

  // Scan chains of the top are inserted by the flow
  assign scan_out[3:0] = 4'd0;

  // Stream
  logic        fold_valid;
  logic        fold_first;
  logic [3:0]  overflow;

  stream_out u_stream_out (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .chan_valid(chan_valid[0]),
    .chan_first(chan_first[0]),
    .chan_data(chan_data),
    .chan_overflow(chan_overflow),
    .fold_valid(fold_valid),
    .fold_first(fold_first),
    .overflow(overflow),
    .stream_data(stream_data),
    .stream_valid(stream_valid),
    .stream_first(stream_first)
  );

  // Fold phase and tracking
  logic [31:0] fold_step;
  logic [31:0] fold_offset;
  logic        track_enable;
  logic [31:0] track_step;
  logic [31:0] track_range;
  logic [31:0] track_threshold;
  logic        track_update;
  logic [39:0] bin_power [4];
  logic [1:0]  bin;
  logic [31:0] trim;
  logic [31:0] track_error;

  fold_phase u_fold_phase (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spectrum_index(spectrum_index),
    .spectrum_boundary(spectrum_boundary),
    .spectrum_boundary_next(spectrum_boundary_next),
    .fold_step(fold_step),
    .fold_offset(fold_offset),
    .track_enable(track_enable),
    .track_step(track_step),
    .track_range(track_range),
    .track_threshold(track_threshold),
    .track_update(track_update),
    .bin_power(bin_power),
    .bin(bin),
    .trim(trim),
    .track_error(track_error)
  );

  // Fold engine
  logic [1:0]  cal_mode;
  logic [4:0]  cal_align;
  logic [15:0] integration;
  logic        collect;
  logic        wait_align;
  logic        fold_clear;
  logic        started;
  logic        frozen;
  logic [3:0]  visited;
  logic [15:0] bin_count [4];
  logic [3:0]  fold_saturated;
  logic        solver_select;
  logic        solver_ram_enable;
  logic        solver_ram_write;
  logic [7:0]  solver_ram_address;
  logic [63:0] solver_ram_write_data [4];
  logic        fold_access_enable;
  logic [7:0]  fold_access_address;
  logic [63:0] fold_read_data [4];

  fold_engine u_fold_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .fold_valid(fold_valid),
    .fold_first(fold_first),
    .chan_valid(chan_valid),
    .chan_data(chan_data),
    .bin(bin),
    .spectrum_index(spectrum_index),
    .spectrum_boundary(spectrum_boundary),
    .collect(collect),
    .wait_align(wait_align),
    .align(cal_align),
    .integration(integration),
    .fold_clear(fold_clear),
    .started(started),
    .frozen(frozen),
    .visited(visited),
    .bin_count(bin_count),
    .bin_power(bin_power),
    .saturated(fold_saturated),
    .solver_select(solver_select),
    .solver_enable(solver_ram_enable),
    .solver_write(solver_ram_write),
    .solver_address(solver_ram_address),
    .solver_write_data(solver_ram_write_data),
    .access_enable(fold_access_enable),
    .access_address(fold_access_address),
    .read_data(fold_read_data)
  );

  // Solver
  logic                    cal_start;
  logic [CHANNEL_BITS-1:0] range_first;
  logic [CHANNEL_BITS-1:0] range_last;
  logic [CHANNEL_BITS-1:0] probe;
  logic                    swap_issued;
  logic [2:0]              cal_state;
  logic [3:0]              solver_weight_valid;
  logic [CHANNEL_BITS-1:0] solver_weight_channel;
  logic [31:0]             solver_weight_data;
  logic                    swap_request;
  logic [31:0]             swap_target;
  logic [23:0]             delay [1:3];
  logic [15:0]             offset [1:3];
  logic [15:0]             gain [1:3];
  logic [31:0]             weight [1:3];
  logic [7:0]              completed;
  logic                    range_error;
  logic [31:0]             last_swap;

  solver u_solver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(cal_start),
    .mode(cal_mode),
    .align(cal_align),
    .range_first(range_first),
    .range_last(range_last),
    .probe(probe),
    .spectrum_next(spectrum_next),
    .swap_issued(swap_issued),
    .state(cal_state),
    .fold_clear(fold_clear),
    .collect(collect),
    .wait_align(wait_align),
    .track_update(track_update),
    .started(started),
    .frozen(frozen),
    .visited(visited),
    .solver_select(solver_select),
    .ram_enable(solver_ram_enable),
    .ram_write(solver_ram_write),
    .ram_address(solver_ram_address),
    .ram_write_data(solver_ram_write_data),
    .read_data(fold_read_data),
    .weight_valid(solver_weight_valid),
    .weight_channel(solver_weight_channel),
    .weight_data(solver_weight_data),
    .swap_request(swap_request),
    .swap_target(swap_target),
    .delay(delay),
    .offset(offset),
    .gain(gain),
    .weight(weight),
    .completed(completed),
    .range_error(range_error),
    .last_swap(last_swap)
  );

  // Register ring
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [1:0]  acknowledge_status;
  logic [31:0] acknowledge_data;
  logic        clk_ready;

  ring_if u_ring_if (
    .ring_clk(ring_core_clk),
    .ring_rst_n(ring_core_rst_n),
    .clk_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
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

  regfile u_regfile (
    .clk(core_clk),
    .rst_n(core_rst_n),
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
    .timestamp(timestamp),
    .time_pending(time_pending),
    .running(running),
    .spectrum_index(spectrum_index),
    .spectrum_next(spectrum_next),
    .spectrum_boundary(spectrum_boundary),
    .spectrum_position(spectrum_position),
    .trim(trim),
    .track_error(track_error),
    .bin_count(bin_count),
    .cal_state(cal_state),
    .completed(completed),
    .range_error(range_error),
    .last_swap(last_swap),
    .delay(delay),
    .offset(offset),
    .gain(gain),
    .weight(weight),
    .overflow(overflow),
    .fold_saturated(fold_saturated),
    .coef_enable(coef_enable),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_data(coef_data),
    .coef_read_data(coef_read_data),
    .fold_enable(fold_access_enable),
    .fold_address(fold_access_address),
    .fold_read_data(fold_read_data),
    .solver_weight_valid(solver_weight_valid),
    .solver_weight_channel(solver_weight_channel),
    .solver_weight_data(solver_weight_data),
    .swap_request(swap_request),
    .swap_target(swap_target),
    .swap_issued(swap_issued),
    .wt_valid(wt_valid),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .requant_shift(requant_shift)
  );

endmodule
