// Core side of the pointer queue: slot pointers, plane count and queue reset.
module mru_queue_reader
  import mru_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset_next,

  // FROM THE FABRIC SIDE, ASYNCHRONOUS
  input  logic                 fabric_reset,
  input  logic                 fill_queue_reset,
  input  logic [SLOT_BITS:0]   write_gray,

  // TO THE FABRIC SIDE
  output logic                 queue_reset,
  output logic [SLOT_BITS:0]   read_gray,

  // INGRESS
  output logic                 queue_reset_next,
  output logic                 plane_available,
  output logic [SLOT_BITS-1:0] take_slot,
  input  logic                 slot_take,
  input  logic                 slot_free
);

  // RESET CROSSINGS
  logic fabric_reset_synced;
  logic fill_queue_reset_synced;
  logic fill_queue_reset_seen;

  mru_sync u_fabric_reset_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (fabric_reset),
    .q     (fabric_reset_synced)
  );

  mru_sync u_fill_queue_reset_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (fill_queue_reset),
    .q     (fill_queue_reset_synced)
  );

  // QUEUE RESET
  // The queue stays in reset until the fabric side has been seen to enter its queue reset and to
  // leave it again, so the fabric's write pointer is clear when the write synchronizer below starts
  // sampling it, and a fabric reset that begins while the core reset ends holds this side too, even
  // before it arrives through the fabric reset's own synchronizer. The fabric side waits only to see
  // this side enter its queue reset, so the two never wait for each other to leave.
  assign queue_reset_next = core_reset_next | fabric_reset_synced
                          | (queue_reset & (~fill_queue_reset_seen | fill_queue_reset_synced));

  always_ff @(posedge core_clk) begin
    queue_reset <= queue_reset_next;
  end

  always_ff @(posedge core_clk) begin
    if (!queue_reset) begin
      fill_queue_reset_seen <= 1'b0;
    end else if (fill_queue_reset_synced) begin
      fill_queue_reset_seen <= 1'b1;
    end
  end

  // WRITE POINTER
  logic [SLOT_BITS:0] write_gray_synced;

  mru_sync #(
    .WIDTH (SLOT_BITS + 1)
  ) u_write_sync (
    .clk   (core_clk),
    .reset (queue_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // TAKE POINTER
  // A slot is taken when a line's first beat starts. The flag below lags a take by two cycles, which
  // no line can see because the next line's first beat starts at least four cycles later.
  logic [SLOT_BITS:0] take_pointer;
  logic [SLOT_BITS:0] take_pointer_next;
  logic [SLOT_BITS:0] take_gray;

  assign take_slot = take_pointer[SLOT_BITS-1:0];
  assign take_pointer_next = take_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (queue_reset) begin
      take_pointer <= '0;
      take_gray <= '0;
      plane_available <= 1'b0;
    end else begin
      if (slot_take) begin
        take_pointer <= take_pointer_next;
        take_gray <= take_pointer_next ^ (take_pointer_next >> 1);
      end
      plane_available <= take_gray != write_gray_synced;
    end
  end

  // READ POINTER
  // A slot is freed once its line's beat 3 has read the RAM.
  logic [SLOT_BITS:0] read_pointer;
  logic [SLOT_BITS:0] read_pointer_next;

  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (queue_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (slot_free) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
