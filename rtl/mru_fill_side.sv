// Fabric side of the pointer queue: fill link, slice RAM writes, write pointer and fill credits.
module mru_fill_side
  import mru_pkg::*;
(
  input  logic                     fabric_clk,
  input  logic                     fabric_reset_next,
  input  logic                     scan_en,

  // FROM THE CORE SIDE, ASYNCHRONOUS
  input  logic                     core_reset,
  input  logic                     read_queue_reset,
  input  logic [SLOT_BITS:0]       read_gray,

  // TO THE CORE SIDE
  output logic                     queue_reset,
  output logic [SLOT_BITS:0]       write_gray,

  // FILL LINK PORTS
  input  logic                     pointer_fill_valid,
  input  logic [POINTER_BITS-1:0]  pointer_fill_data,
  output logic                     pointer_fill_link_up,
  output logic                     pointer_fill_credit,

  // SLICE RAM WRITE
  output logic                     fill_write,
  output logic [RAM_ADDR_BITS-1:0] fill_address,   // {slot, beat}
  output logic [POINTER_BITS-1:0]  fill_data
);

  // RESET CROSSINGS
  logic core_reset_synced;
  logic read_queue_reset_synced;
  logic read_queue_reset_seen;
  logic queue_reset_next;

  mru_sync u_core_reset_sync (
    .clk   (fabric_clk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_reset_synced)
  );

  mru_sync u_read_queue_reset_sync (
    .clk   (fabric_clk),
    .reset (1'b0),
    .d     (read_queue_reset),
    .q     (read_queue_reset_synced)
  );

  // QUEUE RESET
  // The queue stays in reset until the core side has been seen in reset too. The core clears its
  // read pointer only then, and a fabric reset can end before it arrives there.
  assign queue_reset_next = fabric_reset_next | core_reset_synced
                          | (queue_reset & ~read_queue_reset_seen & ~read_queue_reset_synced);

  always_ff @(posedge fabric_clk) begin
    queue_reset <= queue_reset_next;
    pointer_fill_link_up <= ~queue_reset_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (!queue_reset) begin
      read_queue_reset_seen <= 1'b0;
    end else if (read_queue_reset_synced) begin
      read_queue_reset_seen <= 1'b1;
    end
  end

  // FILL LINK REGISTERS
  // Beats are registered before any decode, because the 400 ps input budget leaves too little
  // for the slot and beat counters.
  logic fill_valid;
  logic fill_data_clk;

  always_ff @(posedge fabric_clk) begin
    if (queue_reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= pointer_fill_valid & pointer_fill_link_up;
  end

  mru_clock_gate u_fill_data_gate (
    .clk       (fabric_clk),
    .enable    (pointer_fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data <= pointer_fill_data;
  end

  // SLOT AND BEAT
  logic [1:0]           fill_beat;
  logic [SLOT_BITS-1:0] fill_slot;

  always_ff @(posedge fabric_clk) begin
    if (queue_reset) begin
      fill_beat <= 2'd0;
      fill_slot <= '0;
    end else if (fill_valid) begin
      fill_beat <= fill_beat + 1'b1;
      if (fill_beat == 2'd3)
        fill_slot <= fill_slot + 1'b1;
    end
  end

  assign fill_write = fill_valid;
  assign fill_address = {fill_slot, fill_beat};

  // WRITE POINTER
  // The slices register a fill beat and write it at the next edge. The pointer moves one edge after
  // that write, so the core side never sees a plane before its last word is in every RAM.
  logic               plane_in_slices;  // in the slices' fill registers
  logic               plane_in_rams;
  logic [SLOT_BITS:0] write_pointer;
  logic [SLOT_BITS:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge fabric_clk) begin
    if (queue_reset) begin
      plane_in_slices <= 1'b0;
      plane_in_rams <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      plane_in_slices <= fill_valid && fill_beat == 2'd3;
      plane_in_rams <= plane_in_slices;
      if (plane_in_rams) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // FILL CREDITS
  // One pulse for every slot that the core side has freed.
  logic [SLOT_BITS:0] read_gray_synced;
  logic [SLOT_BITS:0] read_pointer;
  logic [SLOT_BITS:0] credited_pointer;

  mru_sync #(
    .WIDTH (SLOT_BITS + 1)
  ) u_read_sync (
    .clk   (fabric_clk),
    .reset (queue_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    read_pointer[SLOT_BITS] = read_gray_synced[SLOT_BITS];
    for (int i = SLOT_BITS - 1; i >= 0; i--) begin
      read_pointer[i] = read_pointer[i + 1] ^ read_gray_synced[i];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (queue_reset_next) begin
      credited_pointer <= '0;
      pointer_fill_credit <= 1'b0;
    end else if (credited_pointer != read_pointer) begin
      credited_pointer <= credited_pointer + 1'b1;
      pointer_fill_credit <= 1'b1;
    end else begin
      pointer_fill_credit <= 1'b0;
    end
  end

endmodule
