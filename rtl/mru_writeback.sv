// Beat assembly, line-state merge and the three credit-based output streams.
module mru_writeback
  import mru_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_reset,     // synchronous, active high

  // TAG, ONE PER LINE AT ITS START
  input  logic                             tag_valid,
  input  logic [ADDR_BITS-1:0]             tag_addr,
  input  logic [RT_BITS-1:0]               tag_rt,
  input  logic [MASK_INDEX_BITS-1:0]       tag_mask_index,
  input  logic                             tag_mask_clear,
  input  logic                             tag_resolved,

  // SLICE OUTPUTS (control from slice 0, quarter k from slice k)
  input  logic                             slice_valid,
  input  logic [1:0]                       slice_beat,
  input  logic [DATA_BITS-1:0]             slice_data,
  input  logic [POINTER_BITS-1:0]          slice_pointer,
  input  logic [COUNT_BITS-1:0]            slice_count,

  // COLOR OUTPUT
  output logic                             color_out_valid,
  output logic [DATA_BITS-1:0]             color_out_data,
  output logic [ADDR_BITS-1:0]             color_out_addr,
  output logic [RT_BITS-1:0]               color_out_rt,
  output logic [1:0]                       color_out_beat,
  output logic                             color_out_resolved,

  // POINTER OUTPUT
  output logic                             pointer_out_valid,
  output logic [POINTER_BITS-1:0]          pointer_out_data,
  output logic [ADDR_BITS-1:0]             pointer_out_addr,
  output logic [RT_BITS-1:0]               pointer_out_rt,
  output logic [1:0]                       pointer_out_beat,

  // MASK OUTPUT
  output logic                             mask_out_valid,
  output logic [MASK_BITS-1:0]             mask_out_data,
  output logic [ADDR_BITS-1:0]             mask_out_addr,
  output logic [RT_BITS-1:0]               mask_out_rt,
  output logic [1:0]                       mask_out_max,
  output logic                             mask_out_grew,

  // SCAN
  input  logic                             scan_en,
  input  logic [WRITEBACK_SCAN_CHAINS-1:0] scan_in,
  output logic [WRITEBACK_SCAN_CHAINS-1:0] scan_out
);

  logic [ADDR_BITS-1:0] line_addr;
  logic [RT_BITS-1:0]   line_rt;
  logic                 line_resolved;
  logic                 line_end;
  logic                 beat_valid;
  logic                 pointer_load;
  logic                 color_header_clk;
  logic                 pointer_clk;

  // SLICE OUTPUT VALID
  // A beat seen while core_reset is high loads no output register, so the outputs keep the values of
  // the last beat sent.
  assign beat_valid = slice_valid && !core_reset;

  // TAG QUEUE
  // A line leaves the queue with its last slice output, which is beat 3 in both modes.
  assign line_end = beat_valid && slice_beat == 2'd3;

  mru_writeback_tag_queue u_tag_queue (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .push          (tag_valid),
    .push_addr     (tag_addr),
    .push_rt       (tag_rt),
    .push_resolved (tag_resolved),
    .pop           (line_end),
    .head_addr     (line_addr),
    .head_rt       (line_rt),
    .head_resolved (line_resolved)
  );

  // COLOR OUTPUT
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      color_out_valid <= 1'b0;
    end else begin
      color_out_valid <= beat_valid;
    end
  end

  for (genvar quarter = 0; quarter < SLICES; quarter++) begin : g_quarter
    logic                       quarter_clk;
    logic [SLICE_DATA_BITS-1:0] data;

    mru_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (beat_valid),
      .scan_en   (scan_en),
      .gated_clk (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      data <= slice_data[SLICE_DATA_BITS*quarter +: SLICE_DATA_BITS];
    end

    assign color_out_data[SLICE_DATA_BITS*quarter +: SLICE_DATA_BITS] = data;
  end

  mru_clock_gate u_color_header_gate (
    .clk       (core_clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (color_header_clk)
  );

  // A resolved line leaves the slices with beat number 3 and is sent as beat 0.
  always_ff @(posedge color_header_clk) begin
    color_out_addr <= line_addr;
    color_out_rt <= line_rt;
    color_out_beat <= line_resolved ? 2'd0 : slice_beat;
    color_out_resolved <= line_resolved;
  end

  // POINTER OUTPUT
  assign pointer_load = beat_valid && !line_resolved;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pointer_out_valid <= 1'b0;
    end else begin
      pointer_out_valid <= pointer_load;
    end
  end

  mru_clock_gate u_pointer_gate (
    .clk       (core_clk),
    .enable    (pointer_load),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer_out_data <= slice_pointer;
    pointer_out_addr <= line_addr;
    pointer_out_rt <= line_rt;
    pointer_out_beat <= slice_beat;
  end

  // LINE-STATE MERGE AND MASK OUTPUT
  mru_writeback_mask u_mask (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .tag_valid      (tag_valid),
    .tag_mask_index (tag_mask_index),
    .tag_mask_clear (tag_mask_clear),
    .tag_resolved   (tag_resolved),
    .slice_valid    (beat_valid),
    .slice_beat     (slice_beat),
    .slice_count    (slice_count),
    .line_addr      (line_addr),
    .line_rt        (line_rt),
    .line_resolved  (line_resolved),
    .mask_out_valid (mask_out_valid),
    .mask_out_data  (mask_out_data),
    .mask_out_addr  (mask_out_addr),
    .mask_out_rt    (mask_out_rt),
    .mask_out_max   (mask_out_max),
    .mask_out_grew  (mask_out_grew)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
