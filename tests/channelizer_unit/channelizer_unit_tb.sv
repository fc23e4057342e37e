// Channelizer unit bench
`timescale 1ns/1ps
module channelizer_unit_tb;
  import jacksmelt_pkg::*;

  localparam int MAX_CYCLES = 20000;

  logic [127:0] stimulus [MAX_CYCLES];
  logic [31:0]  expected [MAX_CYCLES];
  logic [31:0]  observed;
  int           cycles;
  int           errors;
  int           valid_seen;
  string        directory;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [7:0]              adc_sample = '0;
  logic [47:0]             coef_word = '0;
  logic                    spectrum_start = 1'b0;
  logic                    run = 1'b0;
  logic [3:0]              requant_shift = '0;
  logic                    wt_valid = 1'b0;
  logic                    wt_multiply = 1'b0;
  logic [CHANNEL_BITS-1:0] wt_channel = '0;
  logic [31:0]             wt_data = '0;
  logic                    bank_swap = 1'b0;
  logic                    chan_valid;
  logic                    chan_first;
  logic [15:0]             chan_data;
  logic                    overflow;
  logic [3:0]              scan_out;

  channelizer dut (
    .clk(clk),
    .test_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .adc_sample(adc_sample),
    .coef_word(coef_word),
    .spectrum_start(spectrum_start),
    .run(run),
    .requant_shift(requant_shift),
    .wt_valid(wt_valid),
    .wt_multiply(wt_multiply),
    .wt_channel(wt_channel),
    .wt_data(wt_data),
    .bank_swap(bank_swap),
    .chan_valid(chan_valid),
    .chan_first(chan_first),
    .chan_data(chan_data),
    .overflow(overflow)
  );

  always #3.759 clk = !clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "UNIT FAIL: no +vectors=DIRECTORY");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "UNIT FAIL: no +cycles=N");
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, cycles - 1);
    $display("unit: %0d cycles, %0d channels", cycles, CHANNELS);

    // Release reset just after an edge: that cycle is cycle 0
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    errors = 0;
    valid_seen = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed = {chan_data, 13'd0, overflow, chan_first, chan_valid};
      if (chan_valid) begin
        valid_seen++;
      end
      if (observed !== expected[cycle]) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: got %h expected %h", cycle, observed, expected[cycle]);
        end
      end
      {coef_word, wt_data, adc_sample, wt_channel} = {stimulus[cycle][111:24], stimulus[cycle][16 +: CHANNEL_BITS]};
      bank_swap = stimulus[cycle][8];
      wt_multiply = stimulus[cycle][7];
      wt_valid = stimulus[cycle][6];
      requant_shift = stimulus[cycle][5:2];
      run = stimulus[cycle][1];
      spectrum_start = stimulus[cycle][0];
      if (cycle % 1000 == 0) begin
        $display("unit: cycle %0d, %0d mismatches", cycle, errors);
      end
    end

    $display("unit: %0d valid channels seen, %0d mismatches", valid_seen, errors);
    if (errors == 0 && valid_seen > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
