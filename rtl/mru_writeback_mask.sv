// Line-state merge of save lines into the mask table, and the mask output stream.
module mru_writeback_mask
  import mru_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,     // synchronous, active high
  input  logic                       scan_en,

  // TAG (c2)
  input  logic                       tag_valid,
  input  logic [MASK_INDEX_BITS-1:0] tag_mask_index,
  input  logic                       tag_mask_clear,
  input  logic                       tag_resolved,

  // SLICE OUTPUTS (c5)
  input  logic                       slice_valid,
  input  logic [1:0]                 slice_beat,
  input  logic [COUNT_BITS-1:0]      slice_count,

  // LINE AT THE HEAD OF THE TAG QUEUE
  input  logic [ADDR_BITS-1:0]       line_addr,
  input  logic [RT_BITS-1:0]         line_rt,
  input  logic                       line_resolved,

  // MASK OUTPUT
  output logic                       mask_out_valid,
  output logic [MASK_BITS-1:0]       mask_out_data,
  output logic [ADDR_BITS-1:0]       mask_out_addr,
  output logic [RT_BITS-1:0]         mask_out_rt,
  output logic [1:0]                 mask_out_max,
  output logic                       mask_out_grew
);

  localparam int CODES = MASK_BITS / 2 + PIXELS_PER_BEAT;

  logic                       read_low;       // c3, RAM A read
  logic                       low_loading;    // c4
  logic                       read_high;      // c5, RAM B read, beat 0 at the slice ports
  logic [MASK_INDEX_BITS-1:0] start_index;
  logic                       start_clear;

  logic [MASK_INDEX_BITS-1:0] low_index;
  logic                       low_clear;
  logic [RAM_DATA_BITS-1:0]   low_entry;
  logic                       low_grew;
  logic [RAM_DATA_BITS-1:0]   high_entry;
  logic [RAM_DATA_BITS-1:0]   high_completed_entry;
  logic                       high_completed_grew;

  logic                       beat_low_first;
  logic                       beat_low_second;
  logic                       beat_high_first;
  logic                       mask_load;
  logic                       mask_clk;

  logic [2*CODES-1:0]         codes;
  logic [CODES-1:0]           code_high_bits;
  logic [CODES-1:0]           code_low_bits;
  logic [1:0]                 largest_code;

  // READ SCHEDULE
  // A save line's beat 0 reaches the slice ports exactly three cycles after its tag. RAM A is read in
  // c3 so that its word is in the entry register for beat 0. RAM B is read in c5, which is at least
  // one cycle ahead of beat 2 and never ahead of the previous line's write of RAM B.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_low <= 1'b0;
      read_high <= 1'b0;
    end else begin
      read_low <= tag_valid && !tag_resolved;
      read_high <= low_loading;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tag_valid && !tag_resolved) begin
      start_index <= tag_mask_index;
      start_clear <= tag_mask_clear;
    end
  end

  // BEAT DECODE
  assign beat_low_first = slice_valid && slice_beat == 2'd0;
  assign beat_low_second = slice_valid && slice_beat == 2'd1;
  assign beat_high_first = slice_valid && slice_beat == 2'd2;
  assign mask_load = slice_valid && slice_beat == 2'd3 && !line_resolved;

  // RAM A, PIXELS 0 TO 31
  mru_writeback_merge u_low (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .request         (read_low),
    .request_index   (start_index),
    .request_clear   (start_clear),
    .merge_low       (beat_low_first),
    .merge_high      (beat_low_second),
    .count           (slice_count),
    .loading         (low_loading),
    .line_index      (low_index),
    .line_clear      (low_clear),
    .entry           (low_entry),
    .grew            (low_grew),
    .completed_entry (),
    .completed_grew  ()
  );

  // RAM B, PIXELS 32 TO 63
  mru_writeback_merge u_high (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .request         (read_high),
    .request_index   (low_index),
    .request_clear   (low_clear),
    .merge_low       (beat_high_first),
    .merge_high      (mask_load),
    .count           (slice_count),
    .loading         (),
    .line_index      (),
    .line_clear      (),
    .entry           (high_entry),
    .grew            (),
    .completed_entry (high_completed_entry),
    .completed_grew  (high_completed_grew)
  );

  // LARGEST CODE
  // Beat 3's merged codes are the larger of the stored and new codes, so the largest merged code is
  // the largest of all stored and new codes. This keeps the compare off the path from the slice ports.
  assign codes = {slice_count, high_entry, low_entry};

  for (genvar code = 0; code < CODES; code++) begin : g_code
    assign code_high_bits[code] = codes[2*code + 1];
    assign code_low_bits[code] = codes[2*code];
  end

  assign largest_code[1] = |code_high_bits;
  assign largest_code[0] = largest_code[1] ? |(code_high_bits & code_low_bits) : |code_low_bits;

  // MASK OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mask_out_valid <= 1'b0;
    end else begin
      mask_out_valid <= mask_load;
    end
  end

  mru_clock_gate u_mask_gate (
    .clk       (core_clk),
    .enable    (mask_load),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_out_data <= {high_completed_entry, low_entry};
    mask_out_addr <= line_addr;
    mask_out_rt <= line_rt;
    mask_out_max <= largest_code;
    mask_out_grew <= low_grew || high_completed_grew;
  end

endmodule
