// Reset X bench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real RING_PERIOD = 50.0;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  adc_lane [4];
  logic        pps = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  wire  [63:0] stream_data;
  wire         stream_valid;
  wire         stream_first;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [19:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  jacksmelt dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_lane0(adc_lane[0]),
    .adc_lane1(adc_lane[1]),
    .adc_lane2(adc_lane[2]),
    .adc_lane3(adc_lane[3]),
    .pps(pps),
    .stream_data(stream_data),
    .stream_valid(stream_valid),
    .stream_first(stream_first),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .tck(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Drive noise on the ADC lanes
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      adc_lane[lane] = 8'd0;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      adc_lane[lane] <= $urandom;
    end
  end

  // Sample the control outputs
  bit    checking = 1'b0;
  string window = "start";
  int    samples = 0;
  int    unknown = 0;
  int    seen [19];
  string probe_name [19];

  task automatic probe(input int index, input string name, input logic [7:0] value);
    probe_name[index] = name;
    if (^value === 1'bx) begin
      unknown++;
      seen[index]++;
      if (unknown <= REPORT_LIMIT) begin
        $display("%0t ns: ERROR %0s is %b during %0s", $realtime, name, value, window);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      probe(0, "stream_valid", stream_valid);
      probe(1, "stream_first", stream_first);
      probe(2, "scan_out[7:0]", scan_out[7:0]);
      probe(3, "scan_out[15:8]", scan_out[15:8]);
      probe(4, "scan_out[19:16]", scan_out[19:16]);
      probe(5, "u_chan0.chan_valid", dut.u_chan0.chan_valid);
      probe(6, "u_chan0.chan_first", dut.u_chan0.chan_first);
      probe(7, "u_chan0.overflow", dut.u_chan0.overflow);
      probe(8, "u_chan1.chan_valid", dut.u_chan1.chan_valid);
      probe(9, "u_chan1.chan_first", dut.u_chan1.chan_first);
      probe(10, "u_chan1.overflow", dut.u_chan1.overflow);
      probe(11, "u_chan2.chan_valid", dut.u_chan2.chan_valid);
      probe(12, "u_chan2.chan_first", dut.u_chan2.chan_first);
      probe(13, "u_chan2.overflow", dut.u_chan2.overflow);
      probe(14, "u_chan3.chan_valid", dut.u_chan3.chan_valid);
      probe(15, "u_chan3.chan_first", dut.u_chan3.chan_first);
      probe(16, "u_chan3.overflow", dut.u_chan3.overflow);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      probe(17, "ring_out_frame", ring_out_frame);
      probe(18, "ring_out_data", ring_out_data);
    end
  end

  // Watch the stream and the ring
  int valid_count = 0;
  int forwarded = 0;

  always @(posedge clk) begin
    if (stream_valid === 1'b1) begin
      valid_count++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      forwarded++;
    end
  end

  // Send one ring frame
  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data, input int bytes);
    logic [7:0] frame [8];
    frame = '{hop, command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int index = 0; index < bytes; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic enter(input string name);
    window = name;
    $display("%0t ns: %0s", $realtime, name);
  endtask

  initial begin
    $display("reset x: both resets asserted from an unknown state");

    // Hold both resets
    checking = 1'b1;
    enter("both resets asserted");
    repeat (14) @(posedge ring_clk);

    // Release them apart from either clock
    #3.1;
    rst_n = 1'b1;
    #17.3;
    ring_rst_n = 1'b1;
    enter("the weight sweep after release");
    wait_clk(300);

    // Start the channelizers and forward a frame
    enter("run set over the ring");
    send_frame(8'd0, 8'h01, 16'h0001, 32'h0000_0001, 8);
    repeat (20) @(posedge ring_clk);
    send_frame(8'd1, 8'h00, 16'h0000, 32'h0000_0000, 8);
    wait_clk(1200);
    $display("%0t ns: %0d valid stream cycles, %0d forwarded ring cycles so far", $realtime, valid_count, forwarded);

    // Reset the clk domain alone in traffic
    enter("rst_n alone asserted");
    #2.2;
    rst_n = 1'b0;
    wait_clk(20);
    #1.7;
    rst_n = 1'b1;
    enter("the weight sweep after rst_n alone");
    fork
      send_frame(8'd2, 8'h00, 16'h0000, 32'h1234_5678, 8);
    join_none
    wait_clk(300);
    enter("run set again");
    send_frame(8'd0, 8'h01, 16'h0001, 32'h0000_0001, 8);
    wait_clk(1000);

    // Reset the ring domain alone in the middle of a frame
    enter("ring_rst_n alone asserted in a frame");
    fork
      send_frame(8'd1, 8'h00, 16'h0000, 32'hCAFE_0001, 8);
    join_none
    repeat (4) @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b1;
    enter("after ring_rst_n alone");
    repeat (6) @(posedge ring_clk);
    send_frame(8'd1, 8'h00, 16'h0000, 32'hCAFE_0002, 8);
    wait_clk(300);

    // Report
    $display("%0t ns: %0d valid stream cycles, %0d forwarded ring cycles", $realtime, valid_count, forwarded);
    for (int index = 0; index < 19; index++) begin
      if (seen[index] > 0) begin
        $display("%0s unknown in %0d samples", probe_name[index], seen[index]);
      end
    end
    if (valid_count == 0 || forwarded == 0) begin
      $display("RESET X FAIL: the stream or the ring never ran, so the outputs were not exercised");
    end else if (unknown == 0) begin
      $display("RESET X PASS: %0d samples of every control output, none unknown", samples);
    end else begin
      $display("RESET X FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
