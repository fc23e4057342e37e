// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  // Tester timing
  localparam real CYCLE = 50.0;
  localparam real SLOT = 10.0;
  localparam real PULSE = 5.0;
  localparam real IN_AFTER_EDGE = 20.0;
  localparam real STROBE_AFTER_EDGE = 40.0;
  localparam int LOADS = 3;
  localparam int REPORT_LIMIT = 10;

  logic        tck = 1'b0;
  logic        test_mode;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  // Held primary inputs
  logic [31:0] held [8];
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 8; i++) begin
      held[i] = $urandom;
    end
  end

`ifdef TOP_LEVEL
  jacksmelt dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .adc_lane0(held[0][7:0]),
    .adc_lane1(held[0][15:8]),
    .adc_lane2(held[0][23:16]),
    .adc_lane3(held[0][31:24]),
    .pps(held[1][0]),
    .stream_data(),
    .stream_valid(),
    .stream_first(),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in_data(held[1][15:8]),
    .ring_in_frame(held[1][16]),
    .ring_out_data(),
    .ring_out_frame(),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // Form the group 1 clock as the top does
  logic [4:0] phase;
  wire        group_clock;

  always @(negedge tck or negedge test_mode) begin
    if (!test_mode || !scan_en) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  assign group_clock = scan_en ? (tck & phase[1]) : tck;

  channelizer dut (
    .clk(1'b0),
    .test_clk(group_clock),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .adc_sample(held[0][7:0]),
    .coef_word({held[2][15:0], held[1]}),
    .spectrum_start(held[3][0]),
    .run(held[3][1]),
    .requant_shift(held[3][5:2]),
    .wt_valid(held[3][6]),
    .wt_multiply(held[3][7]),
    .wt_channel(held[3][8 +: `CHANNEL_BITS]),
    .wt_data(held[4]),
    .bank_swap(held[3][16]),
    .chan_valid(),
    .chan_first(),
    .chan_data(),
    .overflow()
  );

  assign scan_out[3:0] = '0;
  assign scan_out[19:8] = '0;
`endif

  // Chains and cells
  `include "scan_shift_chains.svh"

  // Patterns, captures and unloads
  logic pattern [LOADS][CHAINS][LONGEST];
  logic q_now [CELLS];
  logic d_now [CELLS];
  logic unload [CHAINS][LONGEST];
  logic captured [CELLS];
  logic d_before [CELLS];
  logic q_before [CELLS];
  int   errors = 0;
  int   reported = 0;

  // Count an error and print the first few
  function automatic void fail(input string text);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("%0t ns: ERROR %s", $realtime, text);
      reported++;
    end
  endfunction

  // Clock edges at every scan flop
  int       edges [CELLS];
  int       window_start [CELLS];
  bit       shifting = 1'b0;
  real      shift_origin;
  int       misplaced = 0;

  // Count one edge and check its phase
  // Every flop has an always block of its own on its clock pin. A wide vector of all clock pins
  // would wake every block on each edge and make the top level run for hours.
  function automatic void clock_edge(input int flop);
    real offset;
    edges[flop]++;
    if (shifting) begin
      offset = $realtime - shift_origin - SLOT * cell_group[flop];
      offset = offset - CYCLE * $floor(offset / CYCLE);
      if (offset >= PULSE) begin
        misplaced++;
        if (misplaced <= REPORT_LIMIT) begin
          $display("%0t ns: ERROR flop %0s of group %0d clocked %0.2f ns after its phase",
                   $realtime, cell_name[flop], cell_group[flop], offset);
        end
      end
    end
  endfunction

  // Pins of every scan flop
  `include "scan_shift_cells.svh"

  // Check the edges of one window
  function automatic void edge_window(input string window, input int expected, input bit gated_allowed);
    int least [5];
    int most [5];
    int held_count [5];
    for (int group = 0; group < 5; group++) begin
      least[group] = 1 << 30;
      most[group] = -1;
      held_count[group] = 0;
    end
    for (int flop = 0; flop < CELLS; flop++) begin
      int count;
      int group;
      count = edges[flop] - window_start[flop];
      group = cell_group[flop];
      window_start[flop] = edges[flop];
      if (count < least[group]) least[group] = count;
      if (count > most[group]) most[group] = count;
      if (gated_allowed && count == 0) begin
        held_count[group]++;
      end else if (count != expected) begin
        fail($sformatf("flop %0s of group %0d got %0d clock edges in %0s, expected %0d",
                       cell_name[flop], group, count, window, expected));
      end
    end
    for (int group = 0; group < 5; group++) begin
      string held_text;
      held_text = "";
      if (gated_allowed) begin
        held_text = $sformatf(", %0d held by a clock gate", held_count[group]);
      end
      if (most[group] >= 0) begin
        $display("%0t ns: group %0d %0s: %0d to %0d edges per flop, %0d expected%0s", $realtime, group,
                 window, least[group], most[group], expected, held_text);
      end
    end
  endfunction

  // Drive one tck pulse
  task automatic pulse_at(input real when);
    #(when - $realtime);
    tck = 1'b1;
    #(PULSE);
    tck = 1'b0;
  endtask

  // Shift one load while the last capture is unloaded
  // The tester works in 10 ns slots. Slot j holds the rising edge of group j mod 5, the strobe of
  // the group clocked in the next slot and the scan_in change of the group clocked three slots on.
  task automatic shift(input int load);
    real origin;
    $display("%0t ns: load %0d, raising scan_en", $realtime, load);
    scan_en = 1'b1;
    origin = $realtime + CYCLE;
    for (int slot = -3; slot < 5 * LONGEST; slot++) begin
      int group;
      int cycle;
      #(origin + SLOT * slot - $realtime);

      // Strobe the group clocked next
      group = ((slot + 1) % 5 + 5) % 5;
      cycle = (slot + 1 - group) / 5;
      if (cycle >= 0 && cycle < LONGEST) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_group[chain] == group) begin
            unload[chain][cycle] = scan_out[chain_port_bit[chain]];
          end
        end
      end

      // Feed the group clocked three slots on
      group = ((slot + 3) % 5 + 5) % 5;
      cycle = (slot + 3 - group) / 5;
      if (cycle >= 0 && cycle < LONGEST) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_group[chain] == group) begin
            scan_in[chain_port_bit[chain]] = pattern[load][chain][cycle];
          end
        end
      end

      // Pulse tck
      if (slot == 0) begin
        edge_window("the switch to shift", 0, 1'b0);
        shift_origin = origin;
        shifting = 1'b1;
      end
      if (slot >= 0) begin
        pulse_at(origin + SLOT * slot);
      end
      if (slot > 0 && slot % 1000 == 0) begin
        $display("%0t ns: load %0d, %0d of %0d tester cycles", $realtime, load, slot / 5, LONGEST);
      end
    end
    #(origin + CYCLE * LONGEST - $realtime);
    shifting = 1'b0;
    edge_window($sformatf("shift %0d", load), LONGEST, 1'b0);
    $display("%0t ns: load %0d shifted in %0d tester cycles, lowering scan_en", $realtime, load, LONGEST);
    scan_en = 1'b0;
  endtask

  // Compare the cells with the load
  task automatic check_load(input int load);
    int wrong = 0;
    sample_cells();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        int flop;
        flop = chain_first[chain] + position;
        if (q_now[flop] !== pattern[load][chain][LONGEST - 1 - position]) begin
          wrong++;
          fail($sformatf("load %0d: flop %0s (chain %0d position %0d) holds %b, shifted in %b", load,
                         cell_name[flop], chain, position, q_now[flop],
                         pattern[load][chain][LONGEST - 1 - position]));
        end
      end
    end
    $display("%0t ns: load %0d in place, %0d of %0d cells wrong", $realtime, load, wrong, CELLS);
  endtask

  // Compare the unload with the capture
  task automatic check_unload(input int capture);
    int wrong = 0;
    int unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        int flop;
        flop = chain_first[chain] + position;
        if (captured[flop] === 1'bx) begin
          unknown++;
        end
        if (unload[chain][chain_length[chain] - 1 - position] !== captured[flop]) begin
          wrong++;
          fail($sformatf("unload %0d: chain %0d bit %0d is %b, flop %0s captured %b", capture, chain,
                         chain_length[chain] - 1 - position, unload[chain][chain_length[chain] - 1 - position],
                         cell_name[flop], captured[flop]));
        end
      end
    end
    $display("%0t ns: capture %0d unloaded, %0d of %0d bits wrong, %0d captured unknown", $realtime, capture,
             wrong, CELLS, unknown);
  endtask

  // Capture with one tck pulse
  task automatic capture(input int number);
    int wrong = 0;
    #(CYCLE - 1.0);
    sample_cells();
    for (int flop = 0; flop < CELLS; flop++) begin
      d_before[flop] = d_now[flop];
      q_before[flop] = q_now[flop];
    end
    edge_window("the switch to capture", 0, 1'b0);
    $display("%0t ns: capture %0d", $realtime, number);
    pulse_at($realtime + 1.0);
    #(SLOT - PULSE);
    sample_cells();
    for (int flop = 0; flop < CELLS; flop++) begin
      int count;
      count = edges[flop] - window_start[flop];
      captured[flop] = q_now[flop];
      if (count == 1 && captured[flop] !== d_before[flop]) begin
        wrong++;
        fail($sformatf("capture %0d: flop %0s took %b, its D was %b", number, cell_name[flop],
                       captured[flop], d_before[flop]));
      end else if (count == 0 && captured[flop] !== q_before[flop]) begin
        wrong++;
        fail($sformatf("capture %0d: unclocked flop %0s changed to %b", number, cell_name[flop], captured[flop]));
      end
    end
    edge_window($sformatf("capture %0d", number), 1, 1'b1);
    $display("%0t ns: capture %0d taken, %0d of %0d cells wrong", $realtime, number, wrong, CELLS);
  endtask

  // Load, capture and unload
  initial begin
    #1;
    for (int load = 0; load < LOADS; load++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int n = 0; n < LONGEST; n++) begin
          pattern[load][chain][n] = $urandom_range(1);
        end
      end
    end
    $display("scan shift: %0d chains, %0d cells, %0d tester cycles a load", CHAINS, CELLS, LONGEST);

    // Enter test mode from a falling test_mode, which resets the phase register
    test_mode = 1'b0;
    #(SLOT);
    test_mode = 1'b1;
    #(CYCLE);
    for (int flop = 0; flop < CELLS; flop++) begin
      window_start[flop] = edges[flop];
    end

    for (int load = 0; load < LOADS; load++) begin
      shift(load);
      if (load > 0) begin
        check_unload(load);
      end
      check_load(load);
      if (load < LOADS - 1) begin
        capture(load + 1);
      end
    end

    if (misplaced > 0) begin
      errors += misplaced;
      $display("ERROR %0d clock edges fell outside their group's phase", misplaced);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cells, %0d loads, %0d captures", CHAINS, CELLS, LOADS, LOADS - 1);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
