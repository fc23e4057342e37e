// Output stream
module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_valid,
  input  logic        chan_first,
  input  logic [15:0] chan_data [4],
  input  logic [3:0]  chan_overflow,
  output logic        fold_valid,
  output logic        fold_first,
  output logic [3:0]  overflow,
  output logic [63:0] stream_data,
  output logic        stream_valid,
  output logic        stream_first
);

  // Relay stage, also marking channels for the fold engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_first <= 1'b0;
      overflow <= '0;
    end else begin
      fold_valid <= chan_valid;
      fold_first <= chan_first && chan_valid;
      overflow <= chan_overflow;
    end
  end

  logic [15:0] relay_data [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      relay_data[lane] <= chan_data[lane];
    end
  end

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      stream_valid <= fold_valid;
      stream_first <= fold_first;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= {relay_data[3], relay_data[2], relay_data[1], relay_data[0]};
  end

endmodule
