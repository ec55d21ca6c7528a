// Card-wide sizes and formats

package pim_pkg;

  // Snapshot and correlator sizes
`ifdef PIM_SHORT
  localparam int N_RX      = 64;
  localparam int N_LAG     = 24;
  localparam int SLOT_TX   = 1024;
  localparam int SLOT_RX   = 512;
  localparam int PHY_RESET_CYCLES = 2_000;
`else
  localparam int N_RX      = 1024;
  localparam int N_LAG     = 512;
  localparam int SLOT_TX   = 15360;
  localparam int SLOT_RX   = 7680;
  localparam int PHY_RESET_CYCLES = 1_250_000;
`endif
  localparam int N_BASIS   = N_RX + N_LAG;
  localparam int LANES     = 6;
  localparam int CHAINS    = 4;
  localparam int LAG_BLOCKS = (N_LAG + LANES - 1) / LANES;
  localparam int SLOT_BASIS = SLOT_RX;

  localparam int TX_BRANCHES = 4;
  localparam int RX_BRANCHES = 4;
  localparam int STREAMS     = 8;
  localparam int MAPS        = STREAMS * RX_BRANCHES;

  // Map store layout: map * 512 + lag, always the full-size stride
  localparam int MAP_STRIDE  = 512;
  localparam int MAP_WORDS   = MAPS * MAP_STRIDE;

  localparam int SAMPLE_W    = 16;
  localparam int ACC_W       = 43;
  localparam int MAP_W       = 18;

  // Frame-lane words
  localparam logic [7:0]  TX_IDLE  = 8'hE4;
  localparam logic [7:0]  TX_PULSE = 8'h5A;
  localparam logic [15:0] RX_IDLE  = 16'hF0E4;
  localparam logic [15:0] RX_PULSE = 16'h0F5A;

  localparam int ALIGN_GOOD_WORDS = 16;
  localparam int ALIGN_BAD_WORDS  = 4;

  // Span of the generator filters in basis samples, guarded ahead of a window.
  // Basis sample n depends on TX words 2n - 41 to 2n + 41.
  localparam int FILTER_SPAN = 41;

  // sclk_tx cycles from a TX word at the link output to the first basis sample
  // that depends on it: 139 cycles of generator latency less 41 TX words. It
  // must follow any stage added to the generators.
  localparam int LINK_EVENT_DELAY = 57;

  // Offset ranges in RX samples
  localparam int START_OFFSET_W = 12;
  localparam int LAG_OFFSET_W   = 12;

  localparam int TAG_W = 4;
  localparam int GEN_W = 8;

  // Snapshot meta data, carried with a bank from capture control to the map
  // store and the peak unit: {pulse_mark, pulse_offset[15:0],
  // selection[19:0], seq[15:0], start_offset[11:0], lag_offset[11:0],
  // generation[7:0]}, least significant last
  localparam int META_W = 85;

  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
  } iq16_t;

endpackage
