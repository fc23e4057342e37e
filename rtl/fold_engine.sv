// Calibration fold engine
module fold_engine
  import jacksmelt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        fold_valid,
  input  logic        fold_first,
  input  logic [3:0]  chan_valid,
  input  logic [15:0] chan_data [4],
  input  logic [1:0]  bin,
  input  logic [31:0] spectrum_index,
  input  logic        spectrum_boundary,
  input  logic        collect,
  input  logic        wait_align,
  input  logic [4:0]  align,
  input  logic [15:0] integration,
  input  logic        fold_clear,
  output logic        started,
  output logic        frozen,
  output logic [3:0]  visited,
  output logic [15:0] bin_count [4],
  output logic [39:0] bin_power [4],
  output logic [3:0]  saturated,
  input  logic        solver_select,
  input  logic        solver_enable,
  input  logic        solver_write,
  input  logic [7:0]  solver_address,
  input  logic [63:0] solver_write_data [4],
  input  logic        access_enable,
  input  logic [7:0]  access_address,
  output logic [63:0] read_data [4]
);

  // Add a 17-bit product to a 32-bit accumulator, saturating
  // The low 17 bits are added first, and the high 15 bits are chosen from
  // the total and its increment and decrement by the carry and the sign of
  // the product, so the carry chain is only 17 bits long.
  function automatic logic [32:0] accumulate(input logic [31:0] total, input logic [16:0] term);
    logic [17:0] low;
    logic [14:0] high;
    logic        negative;
    negative = term[16];
    low = {1'b0, total[16:0]} + {1'b0, term};
    case ({negative, low[17]})
      2'b01: high = total[31:17] + 15'd1;
      2'b10: high = total[31:17] - 15'd1;
      default: high = total[31:17];
    endcase
    if (!negative && low[17] && (total[31:17] == 15'h3FFF)) begin
      accumulate = {1'b1, 32'h7FFF_FFFF};
    end else if (negative && !low[17] && (total[31:17] == 15'h4000)) begin
      accumulate = {1'b1, 32'h8000_0000};
    end else begin
      accumulate = {1'b0, high, low[16:0]};
    end
  endfunction

  function automatic logic [CHANNEL_BITS-1:0] bit_reverse(input logic [CHANNEL_BITS-1:0] value);
    for (int position = 0; position < CHANNEL_BITS; position++) begin
      bit_reverse[position] = value[CHANNEL_BITS-1-position];
    end
  endfunction

  logic        gated_clk;
  logic [15:0] integration_used;
  logic [15:0] spectra_taken;
  logic [31:0] align_mask;
  logic        take_decision;
  logic        take_held;
  logic        take_now;
  logic        clear_held;
  logic        clear_now;
  logic        last_taken;
  logic [2:0]  drain;
  logic [CHANNEL_BITS-1:0] channel_count;
  logic [CHANNEL_BITS-1:0] channel_position;
  logic [7:0]  fold_address;
  logic        fold_read;

  // Gate the datapath outside integrations
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(collect || fold_clear),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Decide per spectrum whether to fold it
  // INTEGRATION is taken at each clear, so a write during an integration
  // applies to the next one. It is zero until the first clear, so that a
  // first start that meets a spectrum's first channel takes none of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integration_used <= 16'd0;
    end else if (fold_clear) begin
      integration_used <= (integration == 16'd0) ? 16'd1 : integration;
    end
  end

  assign align_mask = ~(32'hFFFF_FFFF << align);
  assign take_decision = collect && (spectra_taken < integration_used)
                         && (!wait_align || ((spectrum_index & align_mask) == 32'd0));
  assign take_now = fold_first ? take_decision : take_held;
  assign clear_now = fold_first ? !visited[bin] : clear_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_held <= 1'b0;
      clear_held <= 1'b0;
      spectra_taken <= '0;
      visited <= '0;
      started <= 1'b0;
      last_taken <= 1'b0;
      drain <= '0;
      frozen <= 1'b0;
      for (int input_index = 0; input_index < 4; input_index++) begin
        bin_count[input_index] <= '0;
      end
    end else begin
      started <= 1'b0;
      frozen <= 1'b0;
      if (fold_clear) begin
        take_held <= 1'b0;
        spectra_taken <= '0;
        visited <= '0;
        last_taken <= 1'b0;
        drain <= '0;
        for (int input_index = 0; input_index < 4; input_index++) begin
          bin_count[input_index] <= '0;
        end
      end else if (fold_first) begin
        take_held <= take_decision;
        clear_held <= !visited[bin];
        if (take_decision) begin
          spectra_taken <= spectra_taken + 16'd1;
          visited[bin] <= 1'b1;
          bin_count[bin] <= bin_count[bin] + 16'd1;
          started <= wait_align;
          last_taken <= (spectra_taken + 16'd1 == integration_used);
        end
      end

      // Freeze three cycles after the boundary that ends the last spectrum
      if (last_taken && spectrum_boundary) begin
        last_taken <= 1'b0;
        drain <= 3'd1;
      end else if (drain == 3'd1) begin
        drain <= 3'd2;
      end else if (drain == 3'd2) begin
        drain <= 3'd0;
        frozen <= 1'b1;
      end
    end
  end

  // Count channels in output order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_count <= '0;
    end else if (fold_valid) begin
      channel_count <= fold_first ? CHANNEL_BITS'(1) : channel_count + CHANNEL_BITS'(1);
    end
  end

  assign channel_position = fold_first ? '0 : channel_count;
  assign fold_address = 8'({bit_reverse(channel_position), bin});
  assign fold_read = fold_valid && take_now;

  // Follow each read to its write three cycles later
  logic [2:0] write_pipe;
  logic [2:0] clear_pipe;
  logic [7:0] address_pipe [3];
  logic [1:0] bin_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe <= '0;
      clear_pipe <= '0;
    end else begin
      write_pipe <= {write_pipe[1:0], fold_read};
      clear_pipe <= {clear_pipe[1:0], clear_now};
    end
  end

  always_ff @(posedge clk) begin
    address_pipe[0] <= fold_address;
    address_pipe[1] <= address_pipe[0];
    address_pipe[2] <= address_pipe[1];
    bin_stage <= bin;
  end

  // Multiply by the conjugate of input 0
  // The fold engine keeps its own copy of the partition outputs. Channels
  // come on alternate cycles, so each input's two factors are swapped in the
  // cycle after a channel and one multiplier pair forms a*c and b*d, then
  // b*c and a*d. Products are registered before the additions, and both
  // parts are ready with the read data.
  logic signed [7:0]  factor_first [4];
  logic signed [7:0]  factor_second [4];
  logic signed [7:0]  reference_re;
  logic signed [7:0]  reference_im;
  logic signed [15:0] product_first [4];
  logic signed [15:0] product_second [4];
  logic [1:0]         real_pipe;
  logic [16:0]        product_re [4];
  logic [16:0]        product_im [4];

  always_ff @(posedge gated_clk) begin
    if (chan_valid[0]) begin
      reference_re <= chan_data[0][15:8];
      reference_im <= chan_data[0][7:0];
    end
    real_pipe <= {real_pipe[0], chan_valid[0]};
  end

  for (genvar input_index = 0; input_index < 4; input_index++) begin : g_product
    always_ff @(posedge gated_clk) begin
      if (chan_valid[input_index]) begin
        factor_first[input_index] <= chan_data[input_index][15:8];
        factor_second[input_index] <= chan_data[input_index][7:0];
      end else begin
        factor_first[input_index] <= factor_second[input_index];
        factor_second[input_index] <= factor_first[input_index];
      end
      product_first[input_index] <= factor_first[input_index] * reference_re;
      product_second[input_index] <= factor_second[input_index] * reference_im;
    end

    // Real part a*c + b*d, imaginary part b*c - a*d
    always_ff @(posedge gated_clk) begin
      if (real_pipe[1]) begin
        product_re[input_index] <= 17'(product_first[input_index]) + 17'(product_second[input_index]);
      end
      if (input_index == 0) begin
        product_im[input_index] <= '0;
      end else begin
        product_im[input_index] <= 17'(product_first[input_index]) - 17'(product_second[input_index]);
      end
    end
  end

  // Sum the power of input 0 per bin for the tracking loop
  // Each sum is split at bit 20. The carry out of the low half is added to
  // the high half in the next cycle, which never carries a channel.
  logic [1:0]  power_bin;
  logic [19:0] power_low [4];
  logic [19:0] power_high [4];
  logic [20:0] power_sum;
  logic        power_carry;
  logic [1:0]  carry_bin;

  assign power_sum = {1'b0, power_low[power_bin]} + 21'(product_re[0]);

  always_ff @(posedge gated_clk) begin
    power_bin <= bin_stage;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_carry <= 1'b0;
      carry_bin <= '0;
      for (int bin_index = 0; bin_index < 4; bin_index++) begin
        power_low[bin_index] <= '0;
        power_high[bin_index] <= '0;
      end
    end else if (fold_clear) begin
      power_carry <= 1'b0;
      for (int bin_index = 0; bin_index < 4; bin_index++) begin
        power_low[bin_index] <= '0;
        power_high[bin_index] <= '0;
      end
    end else begin
      power_carry <= write_pipe[1] && power_sum[20];
      carry_bin <= power_bin;
      if (write_pipe[1]) begin
        power_low[power_bin] <= power_sum[19:0];
      end
      if (power_carry) begin
        power_high[carry_bin] <= power_high[carry_bin] + 20'd1;
      end
    end
  end

  for (genvar bin_index = 0; bin_index < 4; bin_index++) begin : g_power
    assign bin_power[bin_index] = {power_high[bin_index], power_low[bin_index]};
  end

  // Accumulate with clear in the cycle between read data and write data
  logic [63:0] fold_write_data [4];
  logic [32:0] sum_re [4];
  logic [32:0] sum_im [4];

  for (genvar input_index = 0; input_index < 4; input_index++) begin : g_accumulate
    always_comb begin
      sum_re[input_index] = accumulate(read_data[input_index][63:32], product_re[input_index]);
      sum_im[input_index] = accumulate(read_data[input_index][31:0], product_im[input_index]);
      if (clear_pipe[2]) begin
        fold_write_data[input_index] = {{15{product_re[input_index][16]}}, product_re[input_index],
                                        {15{product_im[input_index][16]}}, product_im[input_index]};
      end else begin
        fold_write_data[input_index] = {sum_re[input_index][31:0], sum_im[input_index][31:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        saturated[input_index] <= write_pipe[2] && !clear_pipe[2]
                                  && (sum_re[input_index][32] || sum_im[input_index][32]);
      end
    end
  end

  // Share the RAM ports
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_write_data [4];

  always_comb begin
    if (collect) begin
      ram_enable = fold_read || write_pipe[2];
      ram_write = write_pipe[2];
      ram_address = write_pipe[2] ? address_pipe[2] : fold_address;
    end else if (solver_select) begin
      ram_enable = solver_enable;
      ram_write = solver_write;
      ram_address = solver_address;
    end else begin
      ram_enable = access_enable;
      ram_write = 1'b0;
      ram_address = access_address;
    end
    for (int input_index = 0; input_index < 4; input_index++) begin
      ram_write_data[input_index] = collect ? fold_write_data[input_index] : solver_write_data[input_index];
    end
  end

  for (genvar input_index = 0; input_index < 4; input_index++) begin : g_ram
    sram_1p_256x64 u_fold_ram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(ram_enable),
      .write_enable(ram_write),
      .address(ram_address),
      .write_data(ram_write_data[input_index]),
      .read_data(read_data[input_index])
    );
  end

  // Reads and writes must alternate
  // Checked in functional mode only, because scan shifts random states through every flop.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && collect) begin
      assert (!(fold_read && write_pipe[2]))
        else $error("fold engine read and write in one cycle");
    end
    if (rst_n && !test_mode && fold_first) begin
      assert (spectrum_boundary)
        else $error("chan_first off the spectrum boundary");
    end
  end

endmodule
