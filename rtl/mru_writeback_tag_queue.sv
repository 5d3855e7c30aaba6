// Four-entry queue of line tags, from a line's start to its last output beat.
module mru_writeback_tag_queue
  import mru_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,     // synchronous, active high
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [ADDR_BITS-1:0] push_addr,
  input  logic [RT_BITS-1:0]   push_rt,
  input  logic                 push_resolved,

  input  logic                 pop,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [RT_BITS-1:0]   head_rt,
  output logic                 head_resolved
);

  // At most four lines are between their tag and their last output beat, so the pointers need no
  // full or empty state.
  localparam int DEPTH = 4;

  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [DEPTH-1:0][ADDR_BITS-1:0]  slot_addr;
  logic [DEPTH-1:0][RT_BITS-1:0]    slot_rt;
  logic [DEPTH-1:0]                 slot_resolved;

  // POINTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                 slot_clk;
    logic [ADDR_BITS-1:0] addr;
    logic [RT_BITS-1:0]   rt;
    logic                 resolved;

    mru_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push && write_pointer == slot),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= push_addr;
      rt <= push_rt;
      resolved <= push_resolved;
    end

    assign slot_addr[slot] = addr;
    assign slot_rt[slot] = rt;
    assign slot_resolved[slot] = resolved;
  end

  // HEAD
  assign head_addr = slot_addr[read_pointer];
  assign head_rt = slot_rt[read_pointer];
  assign head_resolved = slot_resolved[read_pointer];

endmodule
