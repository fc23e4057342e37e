// Jacksmelt-CHN parameters
package jacksmelt_pkg;

  // Channel count, legal values 32 and 64
  localparam int CHANNELS = 32;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int BRANCHES = 2 * CHANNELS;
  localparam int BRANCH_BITS = $clog2(BRANCHES);

  // Reset sweep of the partition memories
  localparam int INIT_CYCLES = 256;

  // Partition pipeline
  localparam int MEMORY_LATENCY = 3;
  localparam int PFB_LATENCY = 3;
  localparam int FFT_STAGES = BRANCH_BITS;
  localparam int TWIDDLE_STAGES = (FFT_STAGES - 1) / 2;
  localparam int TWIDDLE_LATENCY = 3;
  localparam int FFT_LATENCY = BRANCHES - 1 + FFT_STAGES + TWIDDLE_LATENCY * TWIDDLE_STAGES;
  localparam int WEIGHT_LATENCY = 4;

  // Cycles from spectrum_start to chan_first, both at the partition pins
  localparam int CHAN_LATENCY = 1 + PFB_LATENCY + FFT_LATENCY + WEIGHT_LATENCY;

  // Cycles from the weight read of channel 0 to chan_first
  localparam int WEIGHT_READ_LEAD = MEMORY_LATENCY + WEIGHT_LATENCY;

  // A bank_swap pulse or requant_shift value at the pins this many cycles
  // before chan_first applies to that spectrum
  localparam int SWAP_LEAD = WEIGHT_READ_LEAD + 2;

  // Cycles from wt_valid at the pins to the weight RAM write, at most
  localparam int WEIGHT_WRITE_LATENCY = 1 + 3 + 6;

  // Cycles between weight write requests, at least
  localparam int WEIGHT_WRITE_SPACING = 4;

endpackage
