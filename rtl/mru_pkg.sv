// Sizes and encodings shared by every level of the resolve unit.
package mru_pkg;

  // DATAPATH
  localparam int SLICES = 4;
  localparam int PIXELS_PER_BEAT = 16;
  localparam int PIXELS_PER_SLICE = 4;
  localparam int FRAGMENTS = 4;
  localparam int SAMPLES = 8;
  localparam int BEATS_PER_LINE = 4;
  localparam int DATA_BITS = 2048;
  localparam int SLICE_DATA_BITS = 512;
  localparam int POINTER_BITS = 256;
  localparam int SLICE_POINTER_BITS = 64;
  localparam int COUNT_BITS = 32;
  localparam int SLICE_COUNT_BITS = 8;
  localparam int MASK_BITS = 128;

  // Resolve lanes per slice: 4 or 2 (3 would also need two cycles a beat). A build sets 2 by the
  // define MRU_RESOLVE_LANES (the two-lane derivative); without it every build takes 4.
`ifdef MRU_RESOLVE_LANES
  localparam int RESOLVE_LANES = `MRU_RESOLVE_LANES;
`else
  localparam int RESOLVE_LANES = 4;
`endif

  // HEADER
  localparam int ADDR_BITS = 32;
  localparam int RT_BITS = 3;
  localparam int RENDER_TARGETS = 8;
  localparam int MASK_INDEX_BITS = 7;

  // POINTER QUEUE
  localparam int QUEUE_SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int RAM_ADDR_BITS = 7;
  localparam int RAM_DATA_BITS = 64;

  // Downstream buffer depths, which are the output credit counters' start values. These are the
  // smallest that keep one line every 4 cycles when each credit returns in the cycle after its beat.
  localparam int COLOR_OUT_CREDITS = 12;
  localparam int POINTER_OUT_CREDITS = 12;
  localparam int MASK_OUT_CREDITS = 3;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 7;
  localparam int WRITEBACK_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + WRITEBACK_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
