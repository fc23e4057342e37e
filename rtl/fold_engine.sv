// Calibration fold engine
module fold_engine
  import jacksmelt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fold_valid,
  input  logic        fold_first,
  input  logic [15:0] fold_data [4],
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

  // Sign-extend a 17-bit product into the 32-bit accumulator, saturating
  function automatic logic [32:0] accumulate(input logic [31:0] total, input logic [16:0] term);
    logic [32:0] sum;
    sum = {total[31], total} + {{16{term[16]}}, term};
    if (sum[32] != sum[31]) begin
      accumulate = {1'b1, sum[32], {31{!sum[32]}}};
    end else begin
      accumulate = {1'b0, sum[31:0]};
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
  assign integration_used = (integration == 16'd0) ? 16'd1 : integration;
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
  // Channels come on alternate cycles, so each multiplier pair forms the real
  // part in the first cycle after a channel and the imaginary part in the
  // second, and both parts are ready with the read data.
  logic [15:0] held_data [4];
  logic [15:0] older_data [4];
  logic        real_phase;
  logic [16:0] real_stage [4];
  logic [16:0] product_re [4];
  logic [16:0] product_im [4];

  always_ff @(posedge gated_clk) begin
    for (int input_index = 0; input_index < 4; input_index++) begin
      held_data[input_index] <= fold_data[input_index];
      older_data[input_index] <= held_data[input_index];
    end
  end

  assign real_phase = write_pipe[0];

  for (genvar input_index = 0; input_index < 4; input_index++) begin : g_product
    logic signed [7:0]  first_factor;
    logic signed [7:0]  second_factor;
    logic signed [7:0]  reference_re;
    logic signed [7:0]  reference_im;
    logic signed [15:0] first_product;
    logic signed [15:0] second_product;

    // Real part a*c + b*d, imaginary part b*c - a*d
    always_comb begin
      if (real_phase || (input_index == 0)) begin
        first_factor = held_data[input_index][15:8];
        second_factor = held_data[input_index][7:0];
        reference_re = held_data[0][15:8];
        reference_im = held_data[0][7:0];
      end else begin
        first_factor = older_data[input_index][7:0];
        second_factor = older_data[input_index][15:8];
        reference_re = older_data[0][15:8];
        reference_im = older_data[0][7:0];
      end
    end

    assign first_product = first_factor * reference_re;
    assign second_product = second_factor * reference_im;

    always_ff @(posedge gated_clk) begin
      if (real_phase) begin
        real_stage[input_index] <= 17'(first_product) + 17'(second_product);
      end
      product_re[input_index] <= real_stage[input_index];
      if (input_index == 0) begin
        product_im[input_index] <= '0;
      end else begin
        product_im[input_index] <= 17'(first_product) - 17'(second_product);
      end
    end
  end

  // Sum the power of input 0 per bin for the tracking loop
  logic [1:0] power_bin;

  always_ff @(posedge gated_clk) begin
    power_bin <= bin_stage;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bin_index = 0; bin_index < 4; bin_index++) begin
        bin_power[bin_index] <= '0;
      end
    end else if (fold_clear) begin
      for (int bin_index = 0; bin_index < 4; bin_index++) begin
        bin_power[bin_index] <= '0;
      end
    end else if (write_pipe[1]) begin
      bin_power[power_bin] <= bin_power[power_bin] + 40'(real_stage[0]);
    end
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
  always_ff @(posedge clk) begin
    if (rst_n && collect) begin
      assert (!(fold_read && write_pipe[2]))
        else $error("fold engine read and write in one cycle");
    end
    if (rst_n && fold_first) begin
      assert (spectrum_boundary)
        else $error("chan_first off the spectrum boundary");
    end
  end

endmodule
