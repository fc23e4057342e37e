// Two-port 256x32 RAM
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        macro_clk;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_read_data;

  // Stop the macro clock in shift
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(!scan_en),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  // Register the requests
  always_ff @(posedge clk) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // The macro has no collision logic, so a read and a write of one
  // address at one edge returns undefined data. The check waits for known
  // enables, because the wrapper has no reset.
  always @(posedge clk) begin
    if (read_enable === 1'b1 && write_enable === 1'b1) begin
      assert (read_address != write_address);
    end
  end

  // Write on port A, read on port B
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(write_enable_q),
    .A_WEN(write_enable_q),
    .A_REN(1'b0),
    .A_ADDR(write_address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({32{1'b0}}),
    .A_BIST_BM({32{1'b0}}),
    .B_CLK(macro_clk),
    .B_MEN(read_enable_q),
    .B_WEN(1'b0),
    .B_REN(read_enable_q),
    .B_ADDR(read_address_q),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(macro_read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // Capture read data at the macro
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
