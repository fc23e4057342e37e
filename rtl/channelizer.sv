// Channelizer partition
module channelizer
  import jacksmelt_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic [7:0]              adc_sample,
  input  logic [47:0]             coef_word,
  input  logic                    spectrum_start,
  input  logic                    run,
  input  logic [3:0]              requant_shift,
  input  logic                    wt_valid,
  input  logic                    wt_multiply,
  input  logic [CHANNEL_BITS-1:0] wt_channel,
  input  logic [31:0]             wt_data,
  input  logic                    bank_swap,
  output logic                    chan_valid,
  output logic                    chan_first,
  output logic [15:0]             chan_data,
  output logic                    overflow
);

  logic                    core_clk;
  logic signed [7:0]       sample_q;
  logic [47:0]             coef_q;
  logic                    start_q;
  logic                    run_q;
  logic [3:0]              shift_q;
  logic                    swap_q;
  logic                    write_valid_q;
  logic                    write_multiply_q;
  logic [CHANNEL_BITS-1:0] write_channel_q;
  logic [31:0]             write_data_q;
  logic                    sweeping;
  logic [7:0]              sweep_address;
  logic [BRANCH_BITS-1:0]  branch;
  logic [BRANCH_BITS-1:0]  next_branch;
  logic                    regular_wrap;
  logic                    irregular_start;
  logic                    missing_start;
  logic [1:0]              start_count;
  logic                    frame_ok;
  logic                    input_frame_valid;
  logic signed [15:0]      filtered;
  logic signed [15:0]      bin_re;
  logic signed [15:0]      bin_im;

  // Select the test clock at the root in test mode
  clock_mux u_clock_mux (
    .clk0(clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  // Scan chains are inserted by the flow
  assign scan_out = 4'd0;

  // Register the inputs
  always_ff @(posedge core_clk) begin
    sample_q <= adc_sample;
    coef_q <= coef_word;
    if (wt_valid) begin
      write_multiply_q <= wt_multiply;
      write_channel_q <= wt_channel;
      write_data_q <= wt_data;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      run_q <= 1'b0;
      shift_q <= 4'd0;
      swap_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      start_q <= spectrum_start;
      run_q <= run;
      shift_q <= requant_shift;
      swap_q <= bank_swap;
      write_valid_q <= wt_valid;
    end
  end

  // Sweep the memories after reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      sweeping <= sweep_address != 8'd255;
    end
  end

  // Count branches from the spectrum start
  assign branch = start_q ? '0 : next_branch;
  assign regular_wrap = next_branch == '0;
  assign irregular_start = start_q && !regular_wrap;
  assign missing_start = !start_q && regular_wrap;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_branch <= '0;
    end else begin
      next_branch <= branch + 1'b1;
    end
  end

  // Mark a frame valid from the fourth regular start while run is high
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 2'd0;
      frame_ok <= 1'b0;
    end else if (!run_q || missing_start) begin
      start_count <= 2'd0;
      frame_ok <= 1'b0;
    end else if (start_q) begin
      start_count <= irregular_start ? 2'd1 : start_count + 2'(start_count != 2'd3);
      frame_ok <= !irregular_start && start_count == 2'd3;
    end
  end

  // Decide at the last sample, and drop frames in flight on an irregular start
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_frame_valid <= 1'b0;
    end else if (irregular_start) begin
      input_frame_valid <= 1'b0;
    end else if (branch == BRANCH_BITS'(BRANCHES - 1)) begin
      input_frame_valid <= frame_ok && run_q;
    end
  end

  pfb u_pfb (
    .clk(core_clk),
    .scan_en(scan_en),
    .sweeping(sweeping),
    .sweep_address(sweep_address),
    .branch(branch),
    .sample(sample_q),
    .coefficients(coef_q),
    .filtered(filtered)
  );

  fft u_fft (
    .clk(core_clk),
    .scan_en(scan_en),
    .sweeping(sweeping),
    .sweep_address(sweep_address),
    .branch(branch),
    .in_re(filtered),
    .in_im(16'sd0),
    .out_re(bin_re),
    .out_im(bin_im)
  );

  weight u_weight (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sweeping(sweeping),
    .sweep_address(sweep_address),
    .branch(branch),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .input_frame_valid(input_frame_valid),
    .kill(irregular_start),
    .requant_shift(shift_q),
    .bank_swap(swap_q),
    .write_valid(write_valid_q),
    .write_multiply(write_multiply_q),
    .write_channel(write_channel_q),
    .write_data(write_data_q),
    .chan_valid(chan_valid),
    .chan_first(chan_first),
    .chan_data(chan_data),
    .overflow(overflow)
  );

endmodule
