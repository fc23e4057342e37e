// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sync_2ff u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Bypass in test mode so the tester drives reset directly
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
