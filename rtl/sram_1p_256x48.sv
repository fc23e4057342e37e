// Single-port 256x48 RAM
module sram_1p_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        macro_clk;
  logic        enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [7:0]  address_q;
  logic [47:0] write_data_q;
  logic [47:0] macro_read_data;

  // Stop the macro clock in shift
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(!scan_en),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  // Register the request
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_enable_q <= write_enable;
    read_enable_q <= !write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(enable_q),
    .A_WEN(write_enable_q),
    .A_REN(read_enable_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({48{1'b0}}),
    .A_BIST_BM({48{1'b0}})
  );

  // Capture read data at the macro
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
