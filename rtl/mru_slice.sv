// One quarter of the datapath: pointer RAM, sample decode, save compaction and resolve.
module mru_slice
  import mru_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          fabric_clk,
  input  logic                          core_reset,        // synchronous, active high
  input  logic                          fabric_reset,      // synchronous, active high

  // POINTER FILL, FABRIC CLOCK
  input  logic                          fill_write,
  input  logic [RAM_ADDR_BITS-1:0]      fill_address,      // {slot, beat}
  input  logic [SLICE_POINTER_BITS-1:0] fill_data,

  // INPUT, CORE CLOCK
  input  logic [SLICE_DATA_BITS-1:0]    in_data,
  input  logic                          hold_load,         // holding register takes in_data
  input  logic                          start,             // held beat enters the pipeline (c1)
  input  logic [1:0]                    start_beat,
  input  logic                          start_resolved,
  input  logic [SLOT_BITS-1:0]          start_slot,
  input  logic                          start_zero_pointers,

  // OUTPUT REGISTER (c4)
  output logic                          out_valid,
  output logic [1:0]                    out_beat,
  output logic [SLICE_DATA_BITS-1:0]    out_data,
  output logic [SLICE_POINTER_BITS-1:0] out_pointer,
  output logic [SLICE_COUNT_BITS-1:0]   out_count,

  // SCAN
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int FRAGMENT_BITS = 32;
  localparam int CHANNELS = 4;
  localparam int PASSES = PIXELS_PER_SLICE / RESOLVE_LANES;   // cycles a resolve beat spends in each stage
  localparam int GROUP_BITS = FRAGMENT_BITS * RESOLVE_LANES;  // output bits written by one resolve pass
  localparam int GROUPS = SLICE_DATA_BITS / GROUP_BITS;

  // Only 4 and 2 lanes have a schedule, so any other count stops elaboration on a missing module.
  if (RESOLVE_LANES != 4 && RESOLVE_LANES != 2) begin : unsupported_lane_count
    mru_slice_resolve_lanes_must_be_2_or_4 u_stop ();
  end

  // SCAN, INSERTED AFTER SYNTHESIS
  assign scan_out = '0;

  // POINTER FILL
  logic                          fill_clk;
  logic                          fill_write_q;
  logic [RAM_ADDR_BITS-1:0]      fill_address_q;
  logic [SLICE_POINTER_BITS-1:0] fill_data_q;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset)
      fill_write_q <= 1'b0;
    else
      fill_write_q <= fill_write;
  end

  mru_clock_gate u_fill_gate (
    .clk       (fabric_clk),
    .enable    (fill_write),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_address_q <= fill_address;
    fill_data_q <= fill_data;
  end

  // POINTER RAM
  logic                          ram_read;
  logic [SLICE_POINTER_BITS-1:0] ram_word;

  assign ram_read = start && !start_zero_pointers;

  mru_ram_128x64 u_pointer_ram (
    .read_clk      (core_clk),
    .read_enable   (ram_read),
    .read_address  ({start_slot, start_beat}),
    .read_data     (ram_word),
    .write_clk     (fabric_clk),
    .write_enable  (fill_write_q),
    .write_address (fill_address_q),
    .write_data    (fill_data_q),
    .write_mask    ({SLICE_POINTER_BITS{1'b1}})
  );

  // HOLDING REGISTER
  logic                       hold_clk;
  logic [SLICE_DATA_BITS-1:0] hold_data;

  mru_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  // PIPELINE CONTROL
  logic       valid_c2;
  logic       valid_c3;
  logic       valid_c4;
  logic       repeat_c2;        // the resolve beat in c2 takes a second pass
  logic       pass_c2;          // resolve pass of the beat, always 0 with 4 lanes
  logic       pass_c4;
  logic [1:0] beat_c2;
  logic [1:0] beat_c3;
  logic [1:0] beat_c4;
  logic       resolved_c2;
  logic       resolved_c3;
  logic       resolved_c4;
  logic       zero_c2;
  logic       line_done_c4;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_c2 <= start || repeat_c2;
      valid_c3 <= valid_c2;
      valid_c4 <= valid_c3;
      out_valid <= valid_c4 && (!resolved_c4 || line_done_c4);
    end
  end

  always_ff @(posedge core_clk) begin
    beat_c3 <= beat_c2;
    beat_c4 <= beat_c3;
    resolved_c3 <= resolved_c2;
    resolved_c4 <= resolved_c3;
  end

  if (PASSES == 2) begin : two_passes
    logic pass_c3;

    always_ff @(posedge core_clk) begin
      pass_c2 <= repeat_c2;
      pass_c3 <= pass_c2;
      pass_c4 <= pass_c3;
    end

    assign repeat_c2 = valid_c2 && resolved_c2 && !pass_c2;
  end else begin : one_pass
    assign pass_c2 = 1'b0;
    assign pass_c4 = 1'b0;
    assign repeat_c2 = 1'b0;
  end

  // A resolved line leaves after the last pass of its beat 3.
  assign line_done_c4 = beat_c4 == 2'd3 && pass_c4 == 1'(PASSES - 1);

  // STAGE C2 REGISTERS
  logic                                                           start_clk;
  logic [PIXELS_PER_SLICE-1:0][FRAGMENTS-1:0][FRAGMENT_BITS-1:0]  fragment_c2;
  logic [PIXELS_PER_SLICE-1:0][SAMPLES-1:0][1:0]                  pointer_c2;

  mru_clock_gate u_start_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    fragment_c2 <= hold_data;
    beat_c2 <= start_beat;
    resolved_c2 <= start_resolved;
    zero_c2 <= start_zero_pointers;
  end

  assign pointer_c2 = zero_c2 ? '0 : ram_word;

  // STAGE C2, SAMPLE SELECT
  logic [PIXELS_PER_SLICE-1:0][SAMPLES-1:0][1:0]            pointer_c3;
  logic [RESOLVE_LANES-1:0][SAMPLES-1:0][1:0]               lane_pointer;
  logic [RESOLVE_LANES-1:0][SAMPLES-1:0][FRAGMENT_BITS-1:0] sample_c2;

  // The second pass of a two-lane beat takes its pointers from the stage register, so that
  // nothing depends on the RAM holding its output after the read cycle.
  for (genvar lane = 0; lane < RESOLVE_LANES; lane++) begin : lane_pointers
    if (PASSES == 2) begin : two_passes
      assign lane_pointer[lane] = pass_c2 ? pointer_c3[lane + RESOLVE_LANES] : pointer_c2[lane];
    end else begin : one_pass
      assign lane_pointer[lane] = pointer_c2[lane];
    end
  end

  mru_slice_select u_select (
    .fragment (fragment_c2),
    .pointer  (lane_pointer),
    .resolved (resolved_c2),
    .pass     (pass_c2),
    .sample   (sample_c2)
  );

  // STAGE C2, FRAGMENT USE
  logic [PIXELS_PER_SLICE-1:0][FRAGMENTS-1:0] used_c2;
  logic [PIXELS_PER_SLICE-1:0][FRAGMENTS-1:0] used_c3;

  for (genvar pixel = 0; pixel < PIXELS_PER_SLICE; pixel++) begin : uses
    for (genvar f = 0; f < FRAGMENTS; f++) begin : fragments
      logic [SAMPLES-1:0] hit;

      for (genvar s = 0; s < SAMPLES; s++) begin : samples
        assign hit[s] = pointer_c2[pixel][s] == 2'(f);
      end

      assign used_c2[pixel][f] = |hit;
    end
  end

  // STAGE C3 REGISTERS
  logic                                                          pointer_load;
  logic                                                          pointer_clk;
  logic                                                          sample_low_clk;
  logic                                                          sample_high_load;
  logic                                                          sample_high_clk;
  logic [RESOLVE_LANES-1:0][FRAGMENTS-1:0][FRAGMENT_BITS-1:0]    sample_low_c3;
  logic [RESOLVE_LANES-1:0][FRAGMENTS-1:0][FRAGMENT_BITS-1:0]    sample_high_c3;
  logic [RESOLVE_LANES-1:0][SAMPLES-1:0][FRAGMENT_BITS-1:0]      sample_c3;

  // Save beats need the pointers in c3, and two-lane resolve beats in their second pass.
  assign pointer_load = valid_c2 && !pass_c2 && (!resolved_c2 || PASSES == 2);

  mru_clock_gate u_pointer_gate (
    .clk       (core_clk),
    .enable    (pointer_load),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer_c3 <= pointer_c2;
    used_c3 <= used_c2;
  end

  // Samples 4 to 7 of a 4-lane slice carry nothing in save mode.
  assign sample_high_load = valid_c2 && (resolved_c2 || PASSES == 2);

  mru_clock_gate u_sample_low_gate (
    .clk       (core_clk),
    .enable    (valid_c2),
    .scan_en   (scan_en),
    .gated_clk (sample_low_clk)
  );

  mru_clock_gate u_sample_high_gate (
    .clk       (core_clk),
    .enable    (sample_high_load),
    .scan_en   (scan_en),
    .gated_clk (sample_high_clk)
  );

  for (genvar lane = 0; lane < RESOLVE_LANES; lane++) begin : sample_registers
    always_ff @(posedge sample_low_clk) begin
      sample_low_c3[lane] <= sample_c2[lane][FRAGMENTS-1:0];
    end

    always_ff @(posedge sample_high_clk) begin
      sample_high_c3[lane] <= sample_c2[lane][SAMPLES-1:FRAGMENTS];
    end

    assign sample_c3[lane] = {sample_high_c3[lane], sample_low_c3[lane]};
  end

  // STAGE C3, SAVE COMPACTION
  logic [PIXELS_PER_SLICE-1:0][FRAGMENTS-1:0][FRAGMENT_BITS-1:0] compacted_c3;
  logic [PIXELS_PER_SLICE-1:0][SAMPLES-1:0][1:0]                 renumbered_c3;
  logic [PIXELS_PER_SLICE-1:0][1:0]                              count_c3;

  // Save mode leaves pixel p's fragments in lane p mod lanes, from sample 4 * (p / lanes) on.
  for (genvar pixel = 0; pixel < PIXELS_PER_SLICE; pixel++) begin : pixels
    mru_slice_compact u_compact (
      .fragment   (sample_c3[pixel % RESOLVE_LANES][FRAGMENTS * (pixel / RESOLVE_LANES) +: FRAGMENTS]),
      .pointer    (pointer_c3[pixel]),
      .used       (used_c3[pixel]),
      .compacted  (compacted_c3[pixel]),
      .renumbered (renumbered_c3[pixel]),
      .count      (count_c3[pixel])
    );
  end

  // STAGE C3, RESOLVE REDUCTION
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0][6:0] sum_c3;
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0][7:0] carry_c3;
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0]      low_carry_c3;

  for (genvar lane = 0; lane < RESOLVE_LANES; lane++) begin : lanes
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
      logic [SAMPLES-1:0][7:0] value;

      for (genvar s = 0; s < SAMPLES; s++) begin : samples
        assign value[s] = sample_c3[lane][s][8*channel +: 8];
      end

      mru_slice_reduce u_reduce (
        .value     (value),
        .sum       (sum_c3[lane][channel]),
        .carry     (carry_c3[lane][channel]),
        .low_carry (low_carry_c3[lane][channel])
      );
    end
  end

  // STAGE C4 REGISTERS
  logic                                        save_load;
  logic                                        save_clk;
  logic                                        resolve_load;
  logic                                        resolve_clk;
  logic [SLICE_DATA_BITS-1:0]                  compacted_c4;
  logic [SLICE_POINTER_BITS-1:0]               renumbered_c4;
  logic [SLICE_COUNT_BITS-1:0]                 count_c4;
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0][6:0] sum_c4;
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0][7:0] carry_c4;
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0]      low_carry_c4;

  assign save_load = valid_c3 && !resolved_c3;
  assign resolve_load = valid_c3 && resolved_c3;

  mru_clock_gate u_save_gate (
    .clk       (core_clk),
    .enable    (save_load),
    .scan_en   (scan_en),
    .gated_clk (save_clk)
  );

  always_ff @(posedge save_clk) begin
    compacted_c4 <= compacted_c3;
    renumbered_c4 <= renumbered_c3;
    count_c4 <= count_c3;
  end

  mru_clock_gate u_resolve_gate (
    .clk       (core_clk),
    .enable    (resolve_load),
    .scan_en   (scan_en),
    .gated_clk (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    sum_c4 <= sum_c3;
    carry_c4 <= carry_c3;
    low_carry_c4 <= low_carry_c3;
  end

  // STAGE C4, ROUNDING
  logic [RESOLVE_LANES-1:0][CHANNELS-1:0][7:0] rounded_c4;

  for (genvar lane = 0; lane < RESOLVE_LANES; lane++) begin : rounding
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
      assign rounded_c4[lane][channel] = 8'(sum_c4[lane][channel]) + carry_c4[lane][channel] + 8'(low_carry_c4[lane][channel]);
    end
  end

  // OUTPUT REGISTER
  // Save beats load every group. A resolve pass loads only its own group, so the register
  // gathers the line's resolved pixels in quarter order.
  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;
  logic              meta_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic [GROUP_BITS-1:0] data;

    assign group_load[group] = valid_c4 && (!resolved_c4 || (beat_c4 == 2'(group / PASSES) && pass_c4 == 1'(group % PASSES)));

    mru_clock_gate u_group_gate (
      .clk       (core_clk),
      .enable    (group_load[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );

    always_ff @(posedge group_clk[group]) begin
      data <= resolved_c4 ? rounded_c4 : compacted_c4[GROUP_BITS*group +: GROUP_BITS];
    end

    assign out_data[GROUP_BITS*group +: GROUP_BITS] = data;
  end

  mru_clock_gate u_meta_gate (
    .clk       (core_clk),
    .enable    (valid_c4),
    .scan_en   (scan_en),
    .gated_clk (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    out_beat <= beat_c4;
    out_pointer <= renumbered_c4;
    out_count <= count_c4;
  end

endmodule
