// Multisample resolve-on-flush unit of one render-backend cluster.
module mru
  import mru_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                       core_clk,
  input  logic                       fabric_clk,
  input  logic                       core_rst_n,
  input  logic                       fabric_rst_n,

  // COLOR INPUT
  input  logic                       color_in_valid,
  output logic                       color_in_ready,
  input  logic [DATA_BITS-1:0]       color_in_data,
  input  logic                       color_in_config,
  input  logic [RT_BITS-1:0]         color_in_rt,
  input  logic [ADDR_BITS-1:0]       color_in_addr,
  input  logic [MASK_INDEX_BITS-1:0] color_in_mask_index,
  input  logic                       color_in_mask_clear,

  // POINTER FILL LINK, FABRIC CLOCK
  input  logic                       pointer_fill_valid,
  input  logic [POINTER_BITS-1:0]    pointer_fill_data,
  output logic                       pointer_fill_link_up,
  output logic                       pointer_fill_credit,

  // COLOR OUTPUT
  output logic                       color_out_valid,
  output logic [DATA_BITS-1:0]       color_out_data,
  output logic [ADDR_BITS-1:0]       color_out_addr,
  output logic [RT_BITS-1:0]         color_out_rt,
  output logic [1:0]                 color_out_beat,
  output logic                       color_out_resolved,
  input  logic                       color_out_credit,

  // POINTER OUTPUT
  output logic                       pointer_out_valid,
  output logic [POINTER_BITS-1:0]    pointer_out_data,
  output logic [ADDR_BITS-1:0]       pointer_out_addr,
  output logic [RT_BITS-1:0]         pointer_out_rt,
  output logic [1:0]                 pointer_out_beat,
  input  logic                       pointer_out_credit,

  // MASK OUTPUT
  output logic                       mask_out_valid,
  output logic [MASK_BITS-1:0]       mask_out_data,
  output logic [ADDR_BITS-1:0]       mask_out_addr,
  output logic [RT_BITS-1:0]         mask_out_rt,
  output logic [1:0]                 mask_out_max,
  output logic                       mask_out_grew,
  input  logic                       mask_out_credit,

  // SCAN
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // SCAN CHAIN INDICES
  localparam int WRITEBACK_SCAN_FIRST = SLICES * SLICE_SCAN_CHAINS;
  localparam int TOP_SCAN_FIRST = WRITEBACK_SCAN_FIRST + WRITEBACK_SCAN_CHAINS;

  // RESETS
  logic core_reset;
  logic core_reset_next;
  logic fabric_reset;
  logic fabric_reset_next;

  mru_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .reset_next (core_reset_next),
    .reset      (core_reset)
  );

  mru_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .reset_next (fabric_reset_next),
    .reset      (fabric_reset)
  );

  // POINTER QUEUE, FABRIC SIDE
  logic                     fill_queue_reset;
  logic [SLOT_BITS:0]       write_gray;
  logic                     fill_write;
  logic [RAM_ADDR_BITS-1:0] fill_address;
  logic [POINTER_BITS-1:0]  fill_data;
  logic                     read_queue_reset;
  logic [SLOT_BITS:0]       read_gray;

  mru_fill_side u_fill_side (
    .fabric_clk           (fabric_clk),
    .fabric_reset_next    (fabric_reset_next),
    .scan_en              (scan_en),
    .core_reset           (core_reset),
    .read_queue_reset     (read_queue_reset),
    .read_gray            (read_gray),
    .queue_reset          (fill_queue_reset),
    .write_gray           (write_gray),
    .pointer_fill_valid   (pointer_fill_valid),
    .pointer_fill_data    (pointer_fill_data),
    .pointer_fill_link_up (pointer_fill_link_up),
    .pointer_fill_credit  (pointer_fill_credit),
    .fill_write           (fill_write),
    .fill_address         (fill_address),
    .fill_data            (fill_data)
  );

  // POINTER QUEUE, CORE SIDE
  logic                 queue_reset_next;
  logic                 plane_available;
  logic [SLOT_BITS-1:0] take_slot;
  logic                 slot_take;
  logic                 slot_free;

  mru_queue_reader u_queue_reader (
    .core_clk         (core_clk),
    .core_reset_next  (core_reset_next),
    .fabric_reset     (fabric_reset),
    .fill_queue_reset (fill_queue_reset),
    .write_gray       (write_gray),
    .queue_reset      (read_queue_reset),
    .read_gray        (read_gray),
    .queue_reset_next (queue_reset_next),
    .plane_available  (plane_available),
    .take_slot        (take_slot),
    .slot_take        (slot_take),
    .slot_free        (slot_free)
  );

  // OUTPUT CREDITS
  logic save_line_start;
  logic resolve_line_start;
  logic color_has_beat;
  logic color_has_line;
  logic pointer_has_line;
  logic mask_has_beat;

  mru_credit_counter #(
    .DEPTH (COLOR_OUT_CREDITS)
  ) u_color_credits (
    .clk        (core_clk),
    .reset      (core_reset),
    .credit     (color_out_credit),
    .take       (save_line_start | resolve_line_start),
    .take_count (resolve_line_start ? 3'd1 : 3'(BEATS_PER_LINE)),
    .has_beat   (color_has_beat),
    .has_line   (color_has_line)
  );

  mru_credit_counter #(
    .DEPTH (POINTER_OUT_CREDITS)
  ) u_pointer_credits (
    .clk        (core_clk),
    .reset      (core_reset),
    .credit     (pointer_out_credit),
    .take       (save_line_start),
    .take_count (3'(BEATS_PER_LINE)),
    .has_beat   (),
    .has_line   (pointer_has_line)
  );

  mru_credit_counter #(
    .DEPTH (MASK_OUT_CREDITS)
  ) u_mask_credits (
    .clk        (core_clk),
    .reset      (core_reset),
    .credit     (mask_out_credit),
    .take       (save_line_start),
    .take_count (3'd1),
    .has_beat   (mask_has_beat),
    .has_line   ()
  );

  // INGRESS
  logic                       start;
  logic [1:0]                 start_beat;
  logic                       start_resolved;
  logic [SLOT_BITS-1:0]       start_slot;
  logic                       start_zero_pointers;
  logic                       tag_valid;
  logic [ADDR_BITS-1:0]       tag_addr;
  logic [RT_BITS-1:0]         tag_rt;
  logic [MASK_INDEX_BITS-1:0] tag_mask_index;
  logic                       tag_mask_clear;
  logic                       tag_resolved;

  mru_ingress u_ingress (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .core_reset_next      (core_reset_next),
    .color_in_valid       (color_in_valid),
    .color_in_ready       (color_in_ready),
    .color_in_config      (color_in_config),
    .color_in_resolve     (color_in_data[0]),
    .color_in_rt          (color_in_rt),
    .color_in_addr        (color_in_addr),
    .color_in_mask_index  (color_in_mask_index),
    .color_in_mask_clear  (color_in_mask_clear),
    .queue_reset_next     (queue_reset_next),
    .plane_available      (plane_available),
    .take_slot            (take_slot),
    .slot_take            (slot_take),
    .slot_free            (slot_free),
    .save_credits_held    (color_has_line & pointer_has_line & mask_has_beat),
    .resolve_credits_held (color_has_beat),
    .save_line_start      (save_line_start),
    .resolve_line_start   (resolve_line_start),
    .start                (start),
    .start_beat           (start_beat),
    .start_resolved       (start_resolved),
    .start_slot           (start_slot),
    .start_zero_pointers  (start_zero_pointers),
    .tag_valid            (tag_valid),
    .tag_addr             (tag_addr),
    .tag_rt               (tag_rt),
    .tag_mask_index       (tag_mask_index),
    .tag_mask_clear       (tag_mask_clear),
    .tag_resolved         (tag_resolved)
  );

  // SLICES
  // The holding registers take a beat in every cycle that color_in_ready is high.
  logic                                      slice_valid;
  logic [1:0]                                slice_beat;
  logic [SLICES-1:0][SLICE_DATA_BITS-1:0]    slice_data;
  logic [SLICES-1:0][SLICE_POINTER_BITS-1:0] slice_pointer;
  logic [SLICES-1:0][SLICE_COUNT_BITS-1:0]   slice_count;

  mru_slice u_slice0 (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_reset          (core_reset),
    .fabric_reset        (fabric_reset),
    .fill_write          (fill_write),
    .fill_address        (fill_address),
    .fill_data           (fill_data[0*SLICE_POINTER_BITS +: SLICE_POINTER_BITS]),
    .in_data             (color_in_data[0*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .hold_load           (color_in_ready),
    .start               (start),
    .start_beat          (start_beat),
    .start_resolved      (start_resolved),
    .start_slot          (start_slot),
    .start_zero_pointers (start_zero_pointers),
    .out_valid           (slice_valid),
    .out_beat            (slice_beat),
    .out_data            (slice_data[0]),
    .out_pointer         (slice_pointer[0]),
    .out_count           (slice_count[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Slices 1 to 3 run in lockstep with slice 0, so only their data is used.
  mru_slice u_slice1 (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_reset          (core_reset),
    .fabric_reset        (fabric_reset),
    .fill_write          (fill_write),
    .fill_address        (fill_address),
    .fill_data           (fill_data[1*SLICE_POINTER_BITS +: SLICE_POINTER_BITS]),
    .in_data             (color_in_data[1*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .hold_load           (color_in_ready),
    .start               (start),
    .start_beat          (start_beat),
    .start_resolved      (start_resolved),
    .start_slot          (start_slot),
    .start_zero_pointers (start_zero_pointers),
    .out_valid           (),
    .out_beat            (),
    .out_data            (slice_data[1]),
    .out_pointer         (slice_pointer[1]),
    .out_count           (slice_count[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  mru_slice u_slice2 (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_reset          (core_reset),
    .fabric_reset        (fabric_reset),
    .fill_write          (fill_write),
    .fill_address        (fill_address),
    .fill_data           (fill_data[2*SLICE_POINTER_BITS +: SLICE_POINTER_BITS]),
    .in_data             (color_in_data[2*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .hold_load           (color_in_ready),
    .start               (start),
    .start_beat          (start_beat),
    .start_resolved      (start_resolved),
    .start_slot          (start_slot),
    .start_zero_pointers (start_zero_pointers),
    .out_valid           (),
    .out_beat            (),
    .out_data            (slice_data[2]),
    .out_pointer         (slice_pointer[2]),
    .out_count           (slice_count[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  mru_slice u_slice3 (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_reset          (core_reset),
    .fabric_reset        (fabric_reset),
    .fill_write          (fill_write),
    .fill_address        (fill_address),
    .fill_data           (fill_data[3*SLICE_POINTER_BITS +: SLICE_POINTER_BITS]),
    .in_data             (color_in_data[3*SLICE_DATA_BITS +: SLICE_DATA_BITS]),
    .hold_load           (color_in_ready),
    .start               (start),
    .start_beat          (start_beat),
    .start_resolved      (start_resolved),
    .start_slot          (start_slot),
    .start_zero_pointers (start_zero_pointers),
    .out_valid           (),
    .out_beat            (),
    .out_data            (slice_data[3]),
    .out_pointer         (slice_pointer[3]),
    .out_count           (slice_count[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // WRITEBACK
  mru_writeback u_writeback (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .tag_valid          (tag_valid),
    .tag_addr           (tag_addr),
    .tag_rt             (tag_rt),
    .tag_mask_index     (tag_mask_index),
    .tag_mask_clear     (tag_mask_clear),
    .tag_resolved       (tag_resolved),
    .slice_valid        (slice_valid),
    .slice_beat         (slice_beat),
    .slice_data         (slice_data),
    .slice_pointer      (slice_pointer),
    .slice_count        (slice_count),
    .color_out_valid    (color_out_valid),
    .color_out_data     (color_out_data),
    .color_out_addr     (color_out_addr),
    .color_out_rt       (color_out_rt),
    .color_out_beat     (color_out_beat),
    .color_out_resolved (color_out_resolved),
    .pointer_out_valid  (pointer_out_valid),
    .pointer_out_data   (pointer_out_data),
    .pointer_out_addr   (pointer_out_addr),
    .pointer_out_rt     (pointer_out_rt),
    .pointer_out_beat   (pointer_out_beat),
    .mask_out_valid     (mask_out_valid),
    .mask_out_data      (mask_out_data),
    .mask_out_addr      (mask_out_addr),
    .mask_out_rt        (mask_out_rt),
    .mask_out_max       (mask_out_max),
    .mask_out_grew      (mask_out_grew),
    .scan_en            (scan_en),
    .scan_in            (scan_in[WRITEBACK_SCAN_FIRST +: WRITEBACK_SCAN_CHAINS]),
    .scan_out           (scan_out[WRITEBACK_SCAN_FIRST +: WRITEBACK_SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  // Stitched after placement, like the partitions' chains.
  assign scan_out[TOP_SCAN_FIRST +: TOP_SCAN_CHAINS] = '0;

endmodule
