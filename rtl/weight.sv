// Channel weights and requantizer
module weight
  import jacksmelt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sweeping,
  input  logic [7:0]              sweep_address,
  input  logic [BRANCH_BITS-1:0]  branch,
  input  logic signed [15:0]      bin_re,
  input  logic signed [15:0]      bin_im,
  input  logic                    input_frame_valid,
  input  logic                    kill,
  input  logic [3:0]              requant_shift,
  input  logic                    bank_swap,
  input  logic                    write_valid,
  input  logic                    write_multiply,
  input  logic [CHANNEL_BITS-1:0] write_channel,
  input  logic [31:0]             write_data,
  output logic                    chan_valid,
  output logic                    chan_first,
  output logic [15:0]             chan_data,
  output logic                    overflow
);

  localparam int BIN_LAG = PFB_LATENCY + FFT_LATENCY;
  localparam int READ_LAG = BIN_LAG - MEMORY_LATENCY;
  localparam int OUTPUT_LAG = BIN_LAG + WEIGHT_LATENCY - 1;
  localparam logic [31:0] UNITY = 32'h4000_0000;

  logic [BRANCH_BITS-1:0]  read_position;
  logic [BRANCH_BITS-1:0]  output_position;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic                    active_bank;
  logic                    swap_pending;
  logic [3:0]              frame_shift;
  logic [3:0]              active_shift;
  logic [3:0]              next_shift;
  logic                    request_held;
  logic                    request_pending;
  logic                    read_slot;
  logic                    issue;
  logic [5:0]              operation_age;
  logic                    write_now;
  logic                    operation_multiply;
  logic [CHANNEL_BITS-1:0] operation_channel;
  logic [CHANNEL_BITS-1:0] target_channel;
  logic [31:0]             operation_data;
  logic                    memory_enable;
  logic                    memory_write;
  logic [7:0]              memory_address;
  logic [31:0]             memory_write_data;
  logic [31:0]             memory_read_data;
  logic signed [15:0]      next_x_re;
  logic signed [15:0]      next_x_im;
  logic signed [15:0]      next_w_re;
  logic signed [15:0]      next_w_im;
  logic signed [15:0]      x_re;
  logic signed [15:0]      x_im;
  logic signed [16:0]      x_sum;
  logic signed [15:0]      w_re;
  logic signed [16:0]      w_difference;
  logic signed [16:0]      w_sum;
  logic signed [32:0]      rounding;
  logic signed [32:0]      product_re;
  logic signed [32:0]      product_im;
  logic signed [18:0]      scaled_re;
  logic signed [18:0]      scaled_im;
  logic signed [15:0]      updated_re;
  logic signed [15:0]      updated_im;
  logic signed [7:0]       value_re;
  logic signed [7:0]       value_im;
  logic                    saturated_re;
  logic                    saturated_im;
  logic                    output_frame_valid;
  logic                    frame_valid_now;
  logic                    channel_valid_now;

  // Track the positions of the weight read and of the requantizer input
  always_ff @(posedge clk) begin
    read_position <= branch - BRANCH_BITS'(READ_LAG - 1);
    output_position <= branch - BRANCH_BITS'(OUTPUT_LAG - 1);
  end

  for (genvar i = 0; i < CHANNEL_BITS; i++) begin : g_reverse
    assign read_channel[i] = read_position[CHANNEL_BITS-i];
  end

  // Flip the bank and take the shift at the frame boundary of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      frame_shift <= 4'd0;
    end else if (read_position == BRANCH_BITS'(BRANCHES - 1)) begin
      active_bank <= active_bank ^ (swap_pending | bank_swap);
      swap_pending <= 1'b0;
      frame_shift <= requant_shift;
    end else if (bank_swap) begin
      swap_pending <= 1'b1;
    end
  end

  assign next_shift = output_position == BRANCH_BITS'(BRANCHES - 2) ? frame_shift : active_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_shift <= 4'd0;
    end else begin
      active_shift <= next_shift;
    end
  end

  // Schedule weight writes: read in slot 1 of 4, write six cycles later
  assign read_slot = read_position[1:0] == 2'd1;
  assign request_pending = write_valid || request_held;
  assign write_now = operation_age[5];
  assign issue = request_pending && read_slot && !sweeping && !write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      operation_age <= 6'd0;
    end else begin
      request_held <= request_pending && !issue;
      operation_age <= {operation_age[4:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operation_multiply <= write_multiply;
      operation_channel <= write_channel;
      operation_data <= write_data;
    end
    if (operation_age[2]) begin
      target_channel <= operation_channel;
    end
  end

  // The top spaces weight writes by four cycles and holds them off
  // during the sweep, so a request never waits behind another.
  always @(posedge clk) begin
    if (write_valid === 1'b1) begin
      assert (request_held !== 1'b1);
      assert (sweeping !== 1'b1);
    end
  end

  // Share the RAM port
  always_comb begin
    memory_enable = 1'b1;
    memory_write = 1'b0;
    memory_address = {active_bank, 7'(read_channel)};
    memory_write_data = {updated_re, updated_im};
    if (sweeping) begin
      memory_write = 1'b1;
      memory_address = sweep_address;
      memory_write_data = UNITY;
    end else if (write_now) begin
      memory_write = 1'b1;
      memory_address = {!active_bank, 7'(target_channel)};
    end else if (issue) begin
      memory_enable = write_multiply;
      memory_address = {active_bank, 7'(write_channel)};
    end else if (read_position[0]) begin
      memory_enable = 1'b0;
    end
  end

  sram_1p_256x32 u_weight_memory (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write_enable(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // Select the operands: a bin and its weight, or a weight update
  always_comb begin
    if (operation_age[2]) begin
      next_x_re = operation_multiply ? memory_read_data[31:16] : UNITY[31:16];
      next_x_im = operation_multiply ? memory_read_data[15:0] : UNITY[15:0];
      next_w_re = operation_data[31:16];
      next_w_im = operation_data[15:0];
    end else begin
      next_x_re = bin_re;
      next_x_im = bin_im;
      next_w_re = memory_read_data[31:16];
      next_w_im = memory_read_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    x_re <= next_x_re;
    x_im <= next_x_im;
    x_sum <= 17'(next_x_re) + 17'(next_x_im);
    w_re <= next_w_re;
    w_difference <= 17'(next_w_im) - 17'(next_w_re);
    w_sum <= 17'(next_w_re) + 17'(next_w_im);
  end

  // Prepare the rounding term of the next multiplier cycle
  always_ff @(posedge clk) begin
    rounding <= operation_age[3] ? 33'sd8192 : 33'sd8192 <<< next_shift;
  end

  complex_multiplier u_multiplier (
    .clk(clk),
    .x_re(x_re),
    .x_im(x_im),
    .x_sum(x_sum),
    .w_re(w_re),
    .w_difference(w_difference),
    .w_sum(w_sum),
    .rounding(rounding),
    .product_re(product_re),
    .product_im(product_im)
  );

  // Round a weight update to 16 bits
  assign scaled_re = product_re[32:14];
  assign scaled_im = product_im[32:14];
  assign updated_re = saturate(scaled_re);
  assign updated_im = saturate(scaled_im);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Requantize a channel to 8 bits
  requantizer u_requantizer_re (
    .product(product_re),
    .shift(active_shift),
    .value(value_re),
    .saturated(saturated_re)
  );

  requantizer u_requantizer_im (
    .product(product_im),
    .shift(active_shift),
    .value(value_im),
    .saturated(saturated_im)
  );

  // Drive the channel outputs
  assign frame_valid_now = output_position == '0 ? input_frame_valid : output_frame_valid;
  assign channel_valid_now = frame_valid_now && !output_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_frame_valid <= 1'b0;
      chan_valid <= 1'b0;
      chan_first <= 1'b0;
      chan_data <= 16'd0;
      overflow <= 1'b0;
    end else begin
      if (kill) begin
        output_frame_valid <= 1'b0;
      end else if (output_position == '0) begin
        output_frame_valid <= input_frame_valid;
      end
      chan_valid <= channel_valid_now;
      chan_first <= channel_valid_now && output_position == '0;
      chan_data <= channel_valid_now ? {value_re, value_im} : 16'd0;
      overflow <= channel_valid_now && (saturated_re || saturated_im);
    end
  end

endmodule
