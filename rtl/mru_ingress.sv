// Color input control: header decode, mode table, line admission and the line tag.
module mru_ingress
  import mru_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       core_reset_next,

  // COLOR INPUT PORTS
  input  logic                       color_in_valid,
  output logic                       color_in_ready,
  input  logic                       color_in_config,
  input  logic                       color_in_resolve,     // bit 0 of a configuration packet
  input  logic [RT_BITS-1:0]         color_in_rt,
  input  logic [ADDR_BITS-1:0]       color_in_addr,
  input  logic [MASK_INDEX_BITS-1:0] color_in_mask_index,
  input  logic                       color_in_mask_clear,

  // POINTER QUEUE
  input  logic                       queue_reset_next,
  input  logic                       plane_available,
  input  logic [SLOT_BITS-1:0]       take_slot,
  output logic                       slot_take,
  output logic                       slot_free,

  // OUTPUT CREDITS
  input  logic                       save_credits_held,
  input  logic                       resolve_credits_held,
  output logic                       save_line_start,
  output logic                       resolve_line_start,

  // SLICE CONTROL (c1)
  output logic                       start,
  output logic [1:0]                 start_beat,
  output logic                       start_resolved,
  output logic [SLOT_BITS-1:0]       start_slot,
  output logic                       start_zero_pointers,

  // TAG (c2)
  output logic                       tag_valid,
  output logic [ADDR_BITS-1:0]       tag_addr,
  output logic [RT_BITS-1:0]         tag_rt,
  output logic [MASK_INDEX_BITS-1:0] tag_mask_index,
  output logic                       tag_mask_clear,
  output logic                       tag_resolved
);

  // HANDSHAKE (c0)
  logic       take;
  logic       take_data;
  logic       take_first;
  logic [1:0] beat_count;
  logic [1:0] beat_count_next;

  assign take = color_in_valid & color_in_ready;
  assign take_data = take & ~color_in_config;
  assign take_first = take_data & (beat_count == 2'd0);
  assign beat_count_next = take_data ? beat_count + 1'b1 : beat_count;

  // MODE TABLE
  // A packet is written into the table in its c1. A first beat in that same cycle takes the mode
  // from the packet register instead.
  logic [RENDER_TARGETS-1:0] resolve_mode;
  logic                      config_valid;
  logic [RT_BITS-1:0]        config_rt;
  logic                      config_resolve;
  logic                      first_resolved;

  assign first_resolved = (config_valid && config_rt == color_in_rt) ? config_resolve
                                                                     : resolve_mode[color_in_rt];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_valid <= 1'b0;
      resolve_mode <= '0;
    end else begin
      config_valid <= take & color_in_config;
      if (config_valid) begin
        resolve_mode[config_rt] <= config_resolve;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    config_rt <= color_in_rt;
    config_resolve <= color_in_resolve;
  end

  // ADMISSION
  // A line's first beat starts once its plane is in the queue and its mode's credits are held. After
  // a queue reset has reached this side, the line runs on zero pointers and needs no plane.
  logic                 waiting;
  logic                 line_resolved;
  logic                 line_zero;
  logic [SLOT_BITS-1:0] line_slot;
  logic                 candidate;
  logic                 zero_next;
  logic                 first_go;
  logic                 start_next;
  logic                 start_resolved_next;
  logic                 waiting_next;
  logic                 pace_next;
  logic                 ready_next;

  assign candidate = take_first | waiting;
  assign start_resolved_next = take_first ? first_resolved : line_resolved;
  assign zero_next = (line_zero & ~take_first) | queue_reset_next;
  assign first_go = candidate
                  & (start_resolved_next ? resolve_credits_held : save_credits_held)
                  & (plane_available | zero_next);
  assign start_next = first_go | (take_data & beat_count != 2'd0);
  assign waiting_next = candidate & ~first_go;

  // With two resolve lanes a resolve beat holds the lanes for two cycles, so the beat after it is
  // taken one cycle late. This also keeps a save line's output behind a resolved line's single beat.
  assign pace_next = (RESOLVE_LANES == 2) & start_next & start_resolved_next;

  assign ready_next = ~core_reset_next
                    & ~waiting_next
                    & ~pace_next
                    & ~(queue_reset_next & beat_count_next == 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      color_in_ready <= 1'b0;
      beat_count <= 2'd0;
      waiting <= 1'b0;
      line_resolved <= 1'b0;
      line_zero <= 1'b0;
      line_slot <= '0;
      start <= 1'b0;
      start_beat <= 2'd0;
      start_resolved <= 1'b0;
      start_slot <= '0;
      start_zero_pointers <= 1'b0;
    end else begin
      color_in_ready <= ready_next;
      beat_count <= beat_count_next;
      waiting <= waiting_next;
      line_resolved <= start_resolved_next;
      line_zero <= zero_next;
      if (first_go) begin
        line_slot <= take_slot;
      end
      start <= start_next;
      start_beat <= take_data ? beat_count : 2'd0;
      start_resolved <= start_resolved_next;
      start_slot <= first_go ? take_slot : line_slot;
      start_zero_pointers <= zero_next;
    end
  end

  // QUEUE SLOT AND CREDITS
  // The slot pointer moves in the start cycle rather than with the decision, to keep it off the
  // path from the ports. The next first beat is decided three cycles later at the earliest.
  assign slot_take = start & (start_beat == 2'd0) & ~start_zero_pointers;
  assign slot_free = start & (start_beat == 2'd3) & ~start_zero_pointers;
  assign save_line_start = start & (start_beat == 2'd0) & ~start_resolved;
  assign resolve_line_start = start & (start_beat == 2'd0) & start_resolved;

  // TAG
  // The header registers load in every ready cycle at a line boundary, whether or not a first beat
  // is offered, to keep the port handshake off their enable. After a first beat they hold until its
  // beat 3 has been taken, which is after the tag_valid cycle.
  assign tag_resolved = line_resolved;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= start & (start_beat == 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (color_in_ready && beat_count == 2'd0) begin
      tag_addr <= color_in_addr;
      tag_rt <= color_in_rt;
      tag_mask_index <= color_in_mask_index;
      tag_mask_clear <= color_in_mask_clear;
    end
  end

endmodule
