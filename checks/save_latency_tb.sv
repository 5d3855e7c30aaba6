// Save-only first-beat latency of the resolve unit, judged against a limit given at build time.
`timescale 1ns/1ps
module save_latency_tb;
  import mru_pkg::*;

  localparam realtime CORE_PERIOD = 0.909ns;
  localparam realtime FABRIC_PERIOD = 0.8ns;
  localparam int LIMIT = `SAVE_LATENCY_LIMIT;
  localparam int LINES = 24;              // fewer planes than the link's 32 credits
  localparam int PHASE_LINES = 8;
  localparam int TIMEOUT_CYCLES = 2000;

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

  initial begin
    #(8 * CORE_PERIOD + 0.1ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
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

  // Cycles are counted on the rising edge. Inputs change and outputs are read on the falling edge,
  // so a cycle number names the cycle in which a signal is high.
  int core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  int errors = 0;

  function automatic void error(string message);
    if (errors < 5)
      $display("error at core cycle %0d: %s", core_cycle, message);
    errors++;
  endfunction

  // FILL LINK PARTNER
  // One plane for every line, sent back to back from the first cycle that the link is up.
  int fill_credits = 0;
  bit link_seen = 1'b0;
  int fill_beats = 0;
  int planes_sent = 0;
  bit plane_open = 1'b0;

  always @(negedge fabric_clk) begin
    if (pointer_fill_link_up !== 1'b1) begin
      link_seen = 1'b0;
      fill_credits = 0;
      pointer_fill_valid = 1'b0;
    end else begin
      if (!link_seen)
        fill_credits = QUEUE_SLOTS;
      link_seen = 1'b1;
      if (pointer_fill_credit === 1'b1)
        fill_credits++;
      if (!plane_open && planes_sent < LINES && fill_credits > 0) begin
        plane_open = 1'b1;
        fill_credits--;
      end
      pointer_fill_valid = plane_open;
      if (plane_open) begin
        for (int word = 0; word < POINTER_BITS / 32; word++)
          pointer_fill_data[32*word +: 32] = $urandom;
        fill_beats++;
        if (fill_beats % BEATS_PER_LINE == 0) begin
          plane_open = 1'b0;
          planes_sent++;
        end
      end
    end
  end

  // COLOR SOURCE
  // Save lines only, every render target in save mode from reset. The first lines run back to back,
  // the next ones wait 1 to 5 cycles before their first beat, and the last ones leave gaps between
  // their later beats. Offering starts once every plane is in the queue, so no line waits for one.
  int  beat = 0;                          // over all lines
  int  gap = 0;
  int  taken_cycle [LINES];
  bit  source_on = 1'b0;
  int  ready_low_cycles = 0;              // a beat offered and not taken

  function automatic int gap_before(int index);
    int line;
    line = index / BEATS_PER_LINE;
    if (line < PHASE_LINES)
      return 0;
    if (line < 2 * PHASE_LINES)
      return index % BEATS_PER_LINE == 0 ? 1 + line % 5 : 0;
    return index % BEATS_PER_LINE == 0 ? 0 : index % 3;
  endfunction

  function automatic void offer(int index);
    int line;
    line = index / BEATS_PER_LINE;
    color_in_valid = index < BEATS_PER_LINE * LINES;
    color_in_config = 1'b0;
    color_in_rt = RT_BITS'(line % RENDER_TARGETS);
    color_in_addr = 32'h1000 + 32'(line);
    color_in_mask_index = MASK_INDEX_BITS'(line);
    color_in_mask_clear = line % 3 == 0;
    for (int word = 0; word < DATA_BITS / 32; word++)
      color_in_data[32*word +: 32] = $urandom;
  endfunction

  initial begin
    wait (planes_sent == LINES);
    repeat (16) @(negedge core_clk);
    source_on = 1'b1;
    gap = gap_before(0);
  end

  // A beat is taken in the cycle in which it is offered with color_in_ready high.
  bit taken = 1'b0;

  always @(negedge core_clk) begin
    if (source_on) begin
      if (taken)
        color_in_valid = 1'b0;
      taken = 1'b0;
      if (!color_in_valid && beat < BEATS_PER_LINE * LINES) begin
        if (gap == 0)
          offer(beat);
        else
          gap--;
      end
      if (color_in_valid && color_in_ready === 1'b1) begin
        if (beat % BEATS_PER_LINE == 0)
          taken_cycle[beat / BEATS_PER_LINE] = core_cycle;
        taken = 1'b1;
        beat++;
        gap = gap_before(beat);
      end else if (color_in_valid) begin
        ready_low_cycles++;
      end
    end
  end

  // DOWNSTREAM
  // Each credit comes back in the cycle after its beat, the rate that the buffer depths are sized for.
  int color_beats = 0;
  int pointer_beats = 0;
  int mask_beats = 0;
  int out_lines = 0;
  int longest = -1;
  int shortest = -1;
  bit color_out_valid_last = 1'b0;
  bit pointer_out_valid_last = 1'b0;
  bit mask_out_valid_last = 1'b0;

  always @(negedge core_clk) begin
    color_out_credit = color_out_valid_last;
    pointer_out_credit = pointer_out_valid_last;
    mask_out_credit = mask_out_valid_last;
    color_out_valid_last = color_out_valid === 1'b1;
    pointer_out_valid_last = pointer_out_valid === 1'b1;
    mask_out_valid_last = mask_out_valid === 1'b1;

    if (pointer_out_valid_last !== color_out_valid_last)
      error("color and pointer beats of a save line did not leave together");

    if (color_out_valid_last) begin
      color_beats++;
      if (color_out_resolved !== 1'b0)
        error("resolved color beat from save lines");
      if (color_out_beat === 2'd0) begin
        if (out_lines >= LINES) begin
          error("first color beat of a line that was never sent");
        end else begin
          automatic int latency = core_cycle - taken_cycle[out_lines];
          if (color_out_addr !== 32'h1000 + 32'(out_lines))
            error($sformatf("line %0d left with address %h", out_lines, color_out_addr));
          if (latency > longest)
            longest = latency;
          if (shortest < 0 || latency < shortest)
            shortest = latency;
          out_lines++;
        end
      end
    end
    if (pointer_out_valid_last)
      pointer_beats++;
    if (mask_out_valid_last)
      mask_beats++;
  end

  // VERDICT
  localparam int BEATS = BEATS_PER_LINE * LINES;

  initial begin
    string counts;
    bit    complete;

    repeat (TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      if (color_beats == BEATS && pointer_beats == BEATS && mask_beats == LINES)
        break;
    end

    // A few more cycles catch beats beyond the expected ones.
    repeat (20) @(posedge core_clk);
    complete = out_lines == LINES && color_beats == BEATS && pointer_beats == BEATS && mask_beats == LINES;
    counts = $sformatf("%0d/%0d lines, %0d/%0d color, %0d/%0d pointer and %0d/%0d mask beats", out_lines, LINES,
                       color_beats, BEATS, pointer_beats, BEATS, mask_beats, LINES);

    if (RESOLVE_LANES != 2) begin
      $display("FAIL latency: built with %0d resolve lanes, and the limit is for two", RESOLVE_LANES);
      $error("save latency check failed");
    end else if (!complete || errors > 0) begin
      $display("FAIL latency: %0d errors, %s", errors, counts);
      $error("save latency check failed");
    end else if (longest > LIMIT) begin
      $display("FAIL latency: save-only first-beat latency %0d cycles (shortest %0d) over %0d lines, above the limit of %0d",
               longest, shortest, LINES, LIMIT);
      $error("save latency check failed");
    end else begin
      $display("PASS latency: save-only first-beat latency %0d cycles (shortest %0d) over %0d lines, limit %0d, %0d cycles of ready low",
               longest, shortest, LINES, LIMIT, ready_low_cycles);
    end
    $finish;
  end

endmodule
