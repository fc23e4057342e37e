// Coefficient store and broadcast
module coef_store
  import jacksmelt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BRANCH_BITS-1:0] branch,
  input  logic                   run_sample,
  input  logic                   spectrum_start,
  input  logic                   coef_set,
  input  logic                   access_enable,
  input  logic                   access_write,
  input  logic [7:0]             access_address,
  input  logic [47:0]            access_data,
  output logic [47:0]            access_read_data,
  output logic [47:0]            coef_word,
  output logic                   partition_start,
  output logic                   partition_run
);

  // Three cycles of RAM read, then two delivery stages
  localparam int MARKER_STAGES = 5;

  logic                     set_held;
  logic                     set_selected;
  logic [7:0]               read_address;
  logic                     ram_enable;
  logic [7:0]               ram_address;
  logic [47:0]              ram_read_data;
  logic [47:0]              word_stage;
  logic [MARKER_STAGES-1:0] start_pipe;
  logic [MARKER_STAGES-1:0] run_pipe;

  // Hold the coefficient set for a whole spectrum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_held <= 1'b0;
    end else if (spectrum_start) begin
      set_held <= coef_set;
    end
  end

  assign set_selected = spectrum_start ? coef_set : set_held;
  assign read_address = 8'(branch) | {set_selected, 7'd0};

  // Share the port between spectra and register access
  // Register access is refused while run is 1, and reads for the spectra
  // only happen while run_sample is 1, so the two never meet.
  assign ram_enable = run_sample || access_enable;
  assign ram_address = access_enable ? access_address : read_address;

  sram_1p_256x48 u_coef_ram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write_enable(access_enable && access_write),
    .address(ram_address),
    .write_data(access_data),
    .read_data(ram_read_data)
  );

  assign access_read_data = ram_read_data;

  // Delay the markers to meet the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe <= '0;
      run_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[MARKER_STAGES-2:0], spectrum_start};
      run_pipe <= {run_pipe[MARKER_STAGES-2:0], run_sample};
    end
  end

  // Deliver the word to all partitions
  always_ff @(posedge clk) begin
    word_stage <= ram_read_data;
    coef_word <= word_stage;
  end

  assign partition_start = start_pipe[MARKER_STAGES-1];
  assign partition_run = run_pipe[MARKER_STAGES-1];

endmodule
