// Four-state check that no control output of the resolve unit is unknown after reset.
`timescale 1ns/1ps
module reset_tb;
  import mru_pkg::*;

  localparam realtime CORE_PERIOD = 0.909ns;
  localparam realtime FABRIC_PERIOD = 0.8ns;
  localparam int LINES = 8;              // every other line on a resolve render target
  localparam int TIMEOUT_CYCLES = 400;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.37ns;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Both resets are held for 4 cycles of the slower clock, the shortest allowed, and released
  // between edges.
  bit released = 1'b0;

  initial begin
    #(4 * CORE_PERIOD + 0.1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    released = 1'b1;
  end

  // DESIGN
  logic                       color_in_valid = 1'b0;
  logic                       color_in_ready;
  logic [DATA_BITS-1:0]       color_in_data = '0;
  logic                       color_in_config = 1'b0;
  logic [RT_BITS-1:0]         color_in_rt = '0;
  logic [ADDR_BITS-1:0]       color_in_addr = '0;
  logic [MASK_INDEX_BITS-1:0] color_in_mask_index = '0;
  logic                       color_in_mask_clear = 1'b0;
  logic                       pointer_fill_valid = 1'b0;
  logic [POINTER_BITS-1:0]    pointer_fill_data = '0;
  logic                       pointer_fill_link_up;
  logic                       pointer_fill_credit;
  logic                       color_out_valid;
  logic [DATA_BITS-1:0]       color_out_data;
  logic [ADDR_BITS-1:0]       color_out_addr;
  logic [RT_BITS-1:0]         color_out_rt;
  logic [1:0]                 color_out_beat;
  logic                       color_out_resolved;
  logic                       color_out_credit = 1'b0;
  logic                       pointer_out_valid;
  logic [POINTER_BITS-1:0]    pointer_out_data;
  logic [ADDR_BITS-1:0]       pointer_out_addr;
  logic [RT_BITS-1:0]         pointer_out_rt;
  logic [1:0]                 pointer_out_beat;
  logic                       pointer_out_credit = 1'b0;
  logic                       mask_out_valid;
  logic [MASK_BITS-1:0]       mask_out_data;
  logic [ADDR_BITS-1:0]       mask_out_addr;
  logic [RT_BITS-1:0]         mask_out_rt;
  logic [1:0]                 mask_out_max;
  logic                       mask_out_grew;
  logic                       mask_out_credit = 1'b0;
  logic                       scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = '0;
  logic [SCAN_CHAINS-1:0]     scan_out;

  mru dut (.*);

  // UNKNOWN CONTROL OUTPUTS
  // Sampled on the falling edge of each output's own clock, from the release of the resets on.
  int unknowns = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;

  function automatic void unknown(string name, logic value, int cycle);
    if (unknowns < 10)
      $display("unknown %s = %b, %0d cycles after reset, at %.3f ns", name, value, cycle, $realtime);
    unknowns++;
  endfunction

  always @(negedge core_clk) begin
    if (released) begin
      core_cycles++;
      if ($isunknown(color_in_ready)) unknown("color_in_ready", color_in_ready, core_cycles);
      if ($isunknown(color_out_valid)) unknown("color_out_valid", color_out_valid, core_cycles);
      if ($isunknown(pointer_out_valid)) unknown("pointer_out_valid", pointer_out_valid, core_cycles);
      if ($isunknown(mask_out_valid)) unknown("mask_out_valid", mask_out_valid, core_cycles);
    end
  end

  always @(negedge fabric_clk) begin
    if (released) begin
      fabric_cycles++;
      if ($isunknown(pointer_fill_link_up)) unknown("pointer_fill_link_up", pointer_fill_link_up, fabric_cycles);
      if ($isunknown(pointer_fill_credit)) unknown("pointer_fill_credit", pointer_fill_credit, fabric_cycles);
    end
  end

  // FILL LINK PARTNER
  // Sends one plane for each line once the link is up. The burst needs fewer planes than the 32
  // credits that the link gives, so credit returns are not counted.
  int fill_beats = 0;

  always @(posedge fabric_clk) begin
    automatic int sent = fill_beats + (pointer_fill_valid && pointer_fill_link_up);
    fill_beats <= sent;
    pointer_fill_valid <= pointer_fill_link_up === 1'b1 && sent < 4 * LINES;
    for (int word = 0; word < POINTER_BITS / 32; word++)
      pointer_fill_data[32*word +: 32] <= $urandom;
  end

  // COLOR SOURCE
  // A configuration packet puts render target 1 in resolve mode, then lines alternate between
  // render targets 0 and 1. Each beat is offered from the cycle after reset until it is taken.
  int beat = -1;   // the packet, then 4 beats a line

  task automatic offer(int index);
    color_in_valid <= index < 4 * LINES;
    color_in_config <= index < 0;
    color_in_rt <= index < 0 ? 3'd1 : 3'((index / 4) % 2);
    color_in_addr <= 32'(index / 4);
    color_in_mask_index <= 7'(index / 4);
    color_in_mask_clear <= index / 4 < 2;
    for (int word = 0; word < DATA_BITS / 32; word++)
      color_in_data[32*word +: 32] <= index < 0 ? 32'd1 : $urandom;
  endtask

  initial begin
    wait (released);
    @(posedge core_clk);
    offer(beat);
    forever begin
      @(posedge core_clk);
      if (color_in_valid && color_in_ready) begin
        beat++;
        offer(beat);
      end
    end
  end

  // DOWNSTREAM
  // Every beat's credit comes back in the next cycle.
  int color_beats = 0;
  int pointer_beats = 0;
  int mask_beats = 0;

  always @(posedge core_clk) begin
    color_out_credit <= color_out_valid === 1'b1;
    pointer_out_credit <= pointer_out_valid === 1'b1;
    mask_out_credit <= mask_out_valid === 1'b1;
    color_beats <= color_beats + (color_out_valid === 1'b1);
    pointer_beats <= pointer_beats + (pointer_out_valid === 1'b1);
    mask_beats <= mask_beats + (mask_out_valid === 1'b1);
  end

  // VERDICT
  localparam int SAVE_LINES = (LINES + 1) / 2;
  localparam int RESOLVE_LINES = LINES / 2;
  localparam int COLOR_BEATS = 4 * SAVE_LINES + RESOLVE_LINES;
  localparam int POINTER_BEATS = 4 * SAVE_LINES;
  localparam int MASK_BEATS = SAVE_LINES;

  bit complete;

  initial begin
    string counts;
    wait (released);
    repeat (TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      if (color_beats == COLOR_BEATS && pointer_beats == POINTER_BEATS && mask_beats == MASK_BEATS)
        break;
    end

    // A few more cycles catch beats beyond the expected ones.
    repeat (20) @(posedge core_clk);
    complete = color_beats == COLOR_BEATS && pointer_beats == POINTER_BEATS && mask_beats == MASK_BEATS;
    counts = $sformatf("%0d/%0d color, %0d/%0d pointer and %0d/%0d mask beats", color_beats, COLOR_BEATS,
                       pointer_beats, POINTER_BEATS, mask_beats, MASK_BEATS);
    if (unknowns == 0 && complete) begin
      $display("PASS reset: no control output unknown in %0d core and %0d fabric cycles after reset, %s",
               core_cycles, fabric_cycles, counts);
    end else begin
      $display("FAIL reset: %0d unknown control output samples after reset, %s", unknowns, counts);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
