// Test clock generation
module test_clocks (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       tck,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_clk,
  output logic       ring_core_clk,
  output logic [3:0] partition_test_clk
);

  logic [4:0] phase;
  logic [4:0] shift_clk;
  logic [4:0] group_clk;

  // Rotate the shift phase on falling tck edges
  // While scan_en is low every falling edge reloads phase 0, so a capture
  // pulse never moves the first shift pulse away from group 0.
  always_ff @(negedge tck or negedge test_mode) begin
    if (!test_mode) begin
      phase <= 5'b00001;
    end else if (!scan_en) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  // Gate tck into one pulse per group
  for (genvar group = 0; group < 5; group++) begin : g_group
    clock_gate u_shift_gate (
      .clk(tck),
      .enable(phase[group]),
      .test_enable(1'b0),
      .gated_clk(shift_clk[group])
    );

    clock_mux u_group_mux (
      .clk0(tck),
      .clk1(shift_clk[group]),
      .select(scan_en),
      .clk_out(group_clk[group])
    );
  end

  // Select the top's clocks
  clock_mux u_core_mux (
    .clk0(clk),
    .clk1(group_clk[0]),
    .select(test_mode),
    .clk_out(core_clk)
  );

  clock_mux u_ring_mux (
    .clk0(ring_clk),
    .clk1(group_clk[0]),
    .select(test_mode),
    .clk_out(ring_core_clk)
  );

  assign partition_test_clk = group_clk[4:1];

endmodule
