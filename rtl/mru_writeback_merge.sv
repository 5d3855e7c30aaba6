// One half of the mask table, read once a line, merged over two beats and written back once.
module mru_writeback_merge
  import mru_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,     // synchronous, active high
  input  logic                       scan_en,

  // LINE START
  input  logic                       request,        // read the line's word in this cycle
  input  logic [MASK_INDEX_BITS-1:0] request_index,
  input  logic                       request_clear,

  // BEATS
  input  logic                       merge_low,      // first beat of this half at the slice ports
  input  logic                       merge_high,     // second beat of this half at the slice ports
  input  logic [COUNT_BITS-1:0]      count,

  // LINE STATE
  output logic                       loading,        // the cycle after the request
  output logic [MASK_INDEX_BITS-1:0] line_index,
  output logic                       line_clear,
  output logic [RAM_DATA_BITS-1:0]   entry,
  output logic                       grew,
  output logic [RAM_DATA_BITS-1:0]   completed_entry, // entry once this cycle's second beat is in
  output logic                       completed_grew
);

  localparam int ENTRIES = 1 << MASK_INDEX_BITS;

  logic                       capture;        // read word or bypass loads the entry
  logic                       bypass;
  logic                       stored_valid;
  logic                       write_pending;
  logic [ENTRIES-1:0]         half_valid;
  logic                       collision;
  logic                       read_enable;
  logic [RAM_DATA_BITS-1:0]   read_data;
  logic [RAM_DATA_BITS-1:0]   baseline;
  logic [COUNT_BITS-1:0]      entry_low;
  logic [COUNT_BITS-1:0]      entry_high;
  logic [COUNT_BITS-1:0]      merged_low;
  logic [COUNT_BITS-1:0]      merged_high;
  logic [PIXELS_PER_BEAT-1:0] grew_low;
  logic [PIXELS_PER_BEAT-1:0] grew_high;
  logic                       low_clk;
  logic                       high_clk;

  assign entry = {entry_high, entry_low};
  assign loading = capture;

  // READ REQUEST
  // The previous line writes this word back at the latest in the request cycle. On a match the read
  // is dropped, because the RAM corrupts a read and a write of one word on one edge, and the entry
  // register still holding that line's result is used instead.
  assign collision = write_pending && line_index == request_index;
  assign read_enable = request && !request_clear && !collision;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture <= 1'b0;
    end else begin
      capture <= request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      line_index <= request_index;
      line_clear <= request_clear;
      bypass <= collision;
      stored_valid <= half_valid[request_index];
    end
  end

  // MASK RAM
  mru_ram_128x64 u_ram (
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (request_index),
    .read_data     (read_data),
    .write_clk     (core_clk),
    .write_enable  (write_pending),
    .write_address (line_index),
    .write_data    (entry),
    .write_mask    ({RAM_DATA_BITS{1'b1}})
  );

  // BASELINE
  always_comb begin
    if (line_clear) begin
      baseline = '0;
    end else if (bypass) begin
      baseline = entry;
    end else if (stored_valid) begin
      baseline = read_data;
    end else begin
      baseline = '0;
    end
  end

  // PIXEL MERGE
  for (genvar pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin : g_pixel
    logic [1:0] new_code;
    logic [1:0] low_code;
    logic [1:0] high_code;

    assign new_code = count[2*pixel +: 2];
    assign low_code = entry_low[2*pixel +: 2];
    assign high_code = entry_high[2*pixel +: 2];
    assign grew_low[pixel] = new_code > low_code;
    assign grew_high[pixel] = new_code > high_code;
    assign merged_low[2*pixel +: 2] = grew_low[pixel] ? new_code : low_code;
    assign merged_high[2*pixel +: 2] = grew_high[pixel] ? new_code : high_code;
  end

  assign completed_entry = {merged_high, entry_low};
  assign completed_grew = grew || (|grew_high);

  // ENTRY REGISTER
  mru_clock_gate u_low_gate (
    .clk       (core_clk),
    .enable    (capture || merge_low),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  mru_clock_gate u_high_gate (
    .clk       (core_clk),
    .enable    (capture || merge_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (capture) begin
      entry_low <= baseline[COUNT_BITS-1:0];
    end else begin
      entry_low <= merged_low;
    end
  end

  always_ff @(posedge high_clk) begin
    if (capture) begin
      entry_high <= baseline[RAM_DATA_BITS-1:COUNT_BITS];
    end else begin
      entry_high <= merged_high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (merge_low) begin
      grew <= |grew_low;
    end else if (merge_high) begin
      grew <= completed_grew;
    end
  end

  // WRITE BACK AND VALID BITS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= merge_high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      half_valid <= '0;
    end else if (write_pending) begin
      half_valid[line_index] <= 1'b1;
    end
  end

endmodule
