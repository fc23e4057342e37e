// Twiddle multiplier between stage pairs
module fft_twiddle
  import jacksmelt_pkg::*;
#(
  parameter int BLOCK = 128
) (
  input  logic                   clk,
  input  logic [BRANCH_BITS-1:0] lookahead_position,
  input  logic signed [15:0]     in_re,
  input  logic signed [15:0]     in_im,
  input  logic signed [16:0]     in_sum,
  output logic signed [15:0]     out_re,
  output logic signed [15:0]     out_im
);

  localparam int BLOCK_BITS = $clog2(BLOCK);
  localparam int QUARTER_BITS = BLOCK_BITS - 2;
  localparam int STEP_BITS = 7 - BLOCK_BITS;

  logic [QUARTER_BITS-1:0] quarter_index;
  logic [1:0]              group;
  logic [QUARTER_BITS+1:0] exponent;
  logic [6:0]              index;
  logic [6:0]              index_q;
  logic signed [15:0]      rom_re;
  logic signed [15:0]      rom_im;
  logic signed [15:0]      twiddle_re;
  logic signed [16:0]      twiddle_difference;
  logic signed [16:0]      twiddle_sum;
  logic signed [32:0]      product_re;
  logic signed [32:0]      product_im;
  logic signed [18:0]      scaled_re;
  logic signed [18:0]      scaled_im;

  // Exponent n3 * (k1 + 2*k2) on the 128-point table, two cycles ahead
  assign quarter_index = lookahead_position[QUARTER_BITS-1:0];
  assign group = {lookahead_position[BLOCK_BITS-2], lookahead_position[BLOCK_BITS-1]};
  assign exponent = quarter_index * group;
  assign index = 7'(exponent) << STEP_BITS;

  always_ff @(posedge clk) begin
    index_q <= index;
  end

  fft_twiddle_rom u_rom (
    .index(index_q),
    .twiddle_re(rom_re),
    .twiddle_im(rom_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_difference <= 17'(rom_im) - 17'(rom_re);
    twiddle_sum <= 17'(rom_re) + 17'(rom_im);
  end

  complex_multiplier u_multiplier (
    .clk(clk),
    .x_re(in_re),
    .x_im(in_im),
    .x_sum(in_sum),
    .w_re(twiddle_re),
    .w_difference(twiddle_difference),
    .w_sum(twiddle_sum),
    .rounding(33'sd8192),
    .product_re(product_re),
    .product_im(product_im)
  );

  // Scale by 2^-14 and saturate to 16 bits
  assign scaled_re = product_re[32:14];
  assign scaled_im = product_im[32:14];

  always_ff @(posedge clk) begin
    out_re <= saturate(scaled_re);
    out_im <= saturate(scaled_im);
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
