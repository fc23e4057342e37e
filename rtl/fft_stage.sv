// Feedback stage with a register delay line
module fft_stage #(
  parameter int DELAY = 32
) (
  input  logic               clk,
  input  logic               second_half,
  input  logic               rotate,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [16:0] out_sum
);

  logic signed [15:0] delay_re [DELAY];
  logic signed [15:0] delay_im [DELAY];
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [15:0] next_re;
  logic signed [15:0] next_im;

  fft_butterfly u_butterfly (
    .a_re(delay_re[DELAY-1]),
    .a_im(delay_im[DELAY-1]),
    .b_re(in_re),
    .b_im(in_im),
    .rotate(rotate),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .difference_re(difference_re),
    .difference_im(difference_im)
  );

  // Shift the delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= second_half ? difference_re : in_re;
    delay_im[0] <= second_half ? difference_im : in_im;
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // Register the stage output, with re + im for a twiddle multiplier
  assign next_re = second_half ? sum_re : delay_re[DELAY-1];
  assign next_im = second_half ? sum_im : delay_im[DELAY-1];

  always_ff @(posedge clk) begin
    out_re <= next_re;
    out_im <= next_im;
    out_sum <= 17'(next_re) + 17'(next_im);
  end

endmodule
