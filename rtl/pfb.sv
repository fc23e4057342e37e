// Four-tap polyphase filter
module pfb
  import jacksmelt_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   sweeping,
  input  logic [7:0]             sweep_address,
  input  logic [BRANCH_BITS-1:0] branch,
  input  logic signed [7:0]      sample,
  input  logic [47:0]            coefficients,
  output logic signed [15:0]     filtered
);

  logic [BRANCH_BITS-1:0] read_branch;
  logic [31:0]        history;
  logic signed [7:0]  tap_sample [4];
  logic signed [11:0] coefficient [4];
  logic signed [5:0]  coefficient_high [4];
  logic signed [6:0]  coefficient_low [4];
  logic signed [13:0] product_high [4];
  logic signed [13:0] product_low [4];
  logic signed [15:0] sum_high;
  logic signed [15:0] sum_low;
  logic signed [15:0] rounded_low;

  // Read the history three words ahead and write it back shifted by one
  // sample. The branch count predicts the read address, so the two ports
  // never meet on one word.
  assign read_branch = branch + BRANCH_BITS'(MEMORY_LATENCY);

  sram_2p_256x32 u_history_memory (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(!sweeping),
    .read_address(8'(read_branch)),
    .read_data(history),
    .write_enable(1'b1),
    .write_address(sweeping ? sweep_address : 8'(branch)),
    .write_data(sweeping ? 32'd0 : {8'd0, history[15:0], sample})
  );

  // Gather the taps, newest sample first
  assign tap_sample[0] = sample;
  assign tap_sample[1] = history[7:0];
  assign tap_sample[2] = history[15:8];
  assign tap_sample[3] = history[23:16];

  // Split each coefficient into a signed high part and an unsigned low part
  for (genvar k = 0; k < 4; k++) begin : g_tap
    assign coefficient[k] = coefficients[12*k+11:12*k];
    assign coefficient_high[k] = coefficient[k][11:6];
    assign coefficient_low[k] = $signed({1'b0, coefficient[k][5:0]});

    always_ff @(posedge clk) begin
      product_high[k] <= tap_sample[k] * coefficient_high[k];
      product_low[k] <= tap_sample[k] * coefficient_low[k];
    end
  end

  // Sum the taps
  always_ff @(posedge clk) begin
    sum_high <= 16'(product_high[0]) + 16'(product_high[1]) + 16'(product_high[2]) + 16'(product_high[3]);
    sum_low <= 16'(product_low[0]) + 16'(product_low[1]) + 16'(product_low[2]) + 16'(product_low[3]);
  end

  // Round (s + 32) >>> 6 with s = 64 * sum_high + sum_low
  assign rounded_low = (sum_low + 16'sd32) >>> 6;

  always_ff @(posedge clk) begin
    filtered <= sum_high + rounded_low;
  end

endmodule
