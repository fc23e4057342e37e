// First feedback stage with its delay line in RAM
module fft_memory_stage
  import jacksmelt_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    sweeping,
  input  logic [7:0]              sweep_address,
  input  logic [CHANNEL_BITS-1:0] write_address,
  input  logic [CHANNEL_BITS-1:0] read_address,
  input  logic                    second_half,
  input  logic signed [15:0]      in_re,
  input  logic signed [15:0]      in_im,
  output logic signed [15:0]      out_re,
  output logic signed [15:0]      out_im
);

  logic [31:0]        delayed;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic [31:0]        write_data;

  // The write address trails the read address by MEMORY_LATENCY words, so
  // the two ports never meet on one word.
  sram_2p_256x32 u_delay_memory (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(!sweeping),
    .read_address(8'(read_address)),
    .read_data(delayed),
    .write_enable(1'b1),
    .write_address(sweeping ? sweep_address : 8'(write_address)),
    .write_data(sweeping ? 32'd0 : write_data)
  );

  fft_butterfly u_butterfly (
    .a_re(delayed[31:16]),
    .a_im(delayed[15:0]),
    .b_re(in_re),
    .b_im(in_im),
    .rotate(1'b0),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .difference_re(difference_re),
    .difference_im(difference_im)
  );

  assign write_data = second_half ? {difference_re, difference_im} : {in_re, in_im};

  // Register the stage output
  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re : delayed[31:16];
    out_im <= second_half ? sum_im : delayed[15:0];
  end

endmodule
