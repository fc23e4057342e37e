// Streaming radix-2^2 FFT
module fft
  import jacksmelt_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   sweeping,
  input  logic [7:0]             sweep_address,
  input  logic [BRANCH_BITS-1:0] branch,
  input  logic signed [15:0]     in_re,
  input  logic signed [15:0]     in_im,
  output logic signed [15:0]     out_re,
  output logic signed [15:0]     out_im
);

  // Cycles from the branch count to the input register of a stage
  function automatic int input_lag(int stage);
    int lag;
    lag = PFB_LATENCY;
    for (int s = 1; s < stage; s++) begin
      lag += (BRANCHES >> s) + 1;
      if (s % 2 == 0 && s < FFT_STAGES) begin
        lag += TWIDDLE_LATENCY;
      end
    end
    return lag;
  endfunction

  logic signed [15:0] link_re [FFT_STAGES+1];
  logic signed [15:0] link_im [FFT_STAGES+1];

  assign link_re[0] = in_re;
  assign link_im[0] = in_im;

  for (genvar s = 1; s <= FFT_STAGES; s++) begin : g_stage
    localparam int DELAY = BRANCHES >> s;
    localparam int DELAY_BITS = $clog2(DELAY);
    localparam int IN_LAG = input_lag(s);
    localparam int OUT_LAG = IN_LAG + DELAY + 1;

    logic [BRANCH_BITS-1:0] position;
    logic signed [15:0]     stage_re;
    logic signed [15:0]     stage_im;
    logic signed [16:0]     stage_sum;

    // Track the frame position of the stage input
    always_ff @(posedge clk) begin
      position <= branch - BRANCH_BITS'(IN_LAG - 1);
    end

    if (s == 1) begin : g_memory
      fft_memory_stage u_stage (
        .clk(clk),
        .scan_en(scan_en),
        .sweeping(sweeping),
        .sweep_address(sweep_address),
        .write_address(position[CHANNEL_BITS-1:0]),
        .read_address(position[CHANNEL_BITS-1:0] + CHANNEL_BITS'(MEMORY_LATENCY)),
        .second_half(position[CHANNEL_BITS]),
        .in_re(link_re[s-1]),
        .in_im(link_im[s-1]),
        .out_re(stage_re),
        .out_im(stage_im)
      );
    end else begin : g_registers
      fft_stage #(
        .DELAY(DELAY)
      ) u_stage (
        .clk(clk),
        .second_half(position[DELAY_BITS]),
        .rotate(s % 2 == 0 && position[DELAY_BITS+1]),
        .in_re(link_re[s-1]),
        .in_im(link_im[s-1]),
        .out_re(stage_re),
        .out_im(stage_im),
        .out_sum(stage_sum)
      );
    end

    if (s % 2 == 0 && s < FFT_STAGES) begin : g_twiddle
      if ((BRANCHES >> (s - 2)) == 8) begin : g_rotator
        logic [BRANCH_BITS-1:0] next_position;

        // Track the position one cycle ahead of the input
        always_ff @(posedge clk) begin
          next_position <= branch - BRANCH_BITS'(OUT_LAG - 2);
        end

        fft_rotator u_rotator (
          .clk(clk),
          .next_position(next_position),
          .in_re(stage_re),
          .in_im(stage_im),
          .out_re(link_re[s]),
          .out_im(link_im[s])
        );
      end else begin : g_multiplier
        logic [BRANCH_BITS-1:0] lookahead_position;

        // Track the position two cycles ahead of the input
        always_ff @(posedge clk) begin
          lookahead_position <= branch - BRANCH_BITS'(OUT_LAG - 3);
        end

        fft_twiddle #(
          .BLOCK(BRANCHES >> (s - 2))
        ) u_twiddle (
          .clk(clk),
          .lookahead_position(lookahead_position),
          .in_re(stage_re),
          .in_im(stage_im),
          .in_sum(stage_sum),
          .out_re(link_re[s]),
          .out_im(link_im[s])
        );
      end
    end else begin : g_direct
      assign link_re[s] = stage_re;
      assign link_im[s] = stage_im;
    end
  end

  assign out_re = link_re[FFT_STAGES];
  assign out_im = link_im[FFT_STAGES];

endmodule
