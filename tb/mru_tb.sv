// Self-checking testbench of the resolve unit at its ports.
module mru_tb;
  import mru_pkg::*;
  import mru_model::*;

  localparam int ALL_REAL = 1 << BEATS_PER_LINE;   // every beat used its plane
  localparam int ANY_SWITCH = (2 << BEATS_PER_LINE) - 1;

  // CLOCKS AND RESETS
  real  core_period_ns = 0.909;
  real  fabric_period_ns = 0.8;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0 * 1ns) core_clk = ~core_clk;
  end

  // An odd start offset lets the edges of the two clocks drift past each other.
  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    #(0.37ns);
    forever #(fabric_period_ns / 2.0 * 1ns) fabric_clk = ~fabric_clk;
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

  // CYCLE COUNTERS
  int core_cycle = 0;
  int fabric_cycle = 0;
  // Edges that have sampled the reset pin low
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  bit core_acted = 1'b0;
  bit fabric_acted = 1'b0;
  int fabric_reset_core_cycles = 0;
  int last_reset_cycle = 0;     // last core cycle in which either reset was applied
  int progress_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 3)
      core_acted = 1'b1;
    fabric_reset_core_cycles = fabric_rst_n ? 0 : fabric_reset_core_cycles + 1;
    if (!core_rst_n || !fabric_rst_n)
      last_reset_cycle = core_cycle;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    fabric_reset_edges = fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (fabric_reset_edges >= 3)
      fabric_acted = 1'b1;
  end

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;
  bit    verbose = 1'b0;
  bit    trace = 1'b0;              // every core cycle's control ports
  int    errors = 0;
  int    watchdog_cycles = 30000;

  function automatic void fail(string message);
    if (errors >= 5)
      return;
    $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("[%0d] %s", core_cycle, message);
  endfunction

  // LINES
  class tb_line;
    line_record record;
    int         serial;
    bit         resolve;
    bit         accepted;
    int         taken_cycle;
    int         first_out_cycle;
    int         color_out_count;
    bit         mask_out;
    bit         ambiguous;
    int         candidates;       // bit k: beats 0 to k-1 used the plane, later beats zero pointers
    int         plane_beats_taken;
    line_result results [BEATS_PER_LINE+1];
    bit         computed [BEATS_PER_LINE+1];

    function new();
      record = new();
      serial = 0;
      resolve = 1'b0;
      accepted = 1'b0;
      taken_cycle = 0;
      first_out_cycle = -1;
      color_out_count = 0;
      mask_out = 1'b0;
      ambiguous = 1'b0;
      candidates = ALL_REAL;
      plane_beats_taken = 0;
      for (int real_beats = 0; real_beats <= BEATS_PER_LINE; real_beats++)
        computed[real_beats] = 1'b0;
    endfunction

    function line_result result(int real_beats);
      if (!computed[real_beats]) begin
        results[real_beats] = record.expect_line(resolve, real_beats);
        computed[real_beats] = 1'b1;
      end
      return results[real_beats];
    endfunction

    function bit done();
      return accepted && color_out_count == (resolve ? 1 : BEATS_PER_LINE) && (resolve || mask_out);
    endfunction
  endclass

  // RANDOM STIMULUS
  class stimulus_source;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    int              lines_made = 0;

    function void reseed(int seed);
      state = state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      void'(random32());
    endfunction

    function logic [31:0] random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function data_beat_t random_data();
      data_beat_t value;
      for (int word = 0; word < DATA_BITS / 32; word++)
        value = {value[DATA_BITS-33:0], random32()};
      return value;
    endfunction

    function pointer_beat_t random_pointers();
      pointer_beat_t value;
      for (int word = 0; word < POINTER_BITS / 32; word++)
        value = {value[POINTER_BITS-33:0], random32()};
      return value;
    endfunction

    // Pointers of one pixel
    function logic [PIXEL_POINTER_BITS-1:0] pixel_pointers(int used);
      int order [FRAGMENTS];
      int choice [SAMPLES];
      logic [PIXEL_POINTER_BITS-1:0] pointers;
      for (int fragment = 0; fragment < FRAGMENTS; fragment++)
        order[fragment] = fragment;
      for (int fragment = FRAGMENTS - 1; fragment > 0; fragment--) begin
        int other;
        int held;
        other = random_range(0, fragment);
        held = order[fragment];
        order[fragment] = order[other];
        order[other] = held;
      end
      for (int sample = 0; sample < SAMPLES; sample++)
        choice[sample] = sample < used ? order[sample] : order[random_range(0, used - 1)];
      for (int sample = SAMPLES - 1; sample > 0; sample--) begin
        int other;
        int held;
        other = random_range(0, sample);
        held = choice[sample];
        choice[sample] = choice[other];
        choice[other] = held;
      end
      for (int sample = 0; sample < SAMPLES; sample++)
        pointers[2*sample +: 2] = 2'(choice[sample]);
      return pointers;
    endfunction

    function int random_used();
      int pick;
      pick = random_range(0, 9);
      return pick < 3 ? 1 : pick < 6 ? 2 : pick < 8 ? 3 : 4;
    endfunction

    // A count of 0 draws one for each pixel.
    function void set_counts(tb_line line, int first_pixel, int last_pixel, int used);
      for (int pixel = first_pixel; pixel <= last_pixel; pixel++) begin
        int beat;
        int place;
        beat = pixel / PIXELS_PER_BEAT;
        place = pixel % PIXELS_PER_BEAT;
        line.record.plane[beat][PIXEL_POINTER_BITS*place +: PIXEL_POINTER_BITS] = pixel_pointers(used > 0 ? used : random_used());
      end
    endfunction

    // Each pixel draws from 1 to most_used fragments
    function void limit_counts(tb_line line, int most_used);
      for (int pixel = 0; pixel < LINE_PIXELS; pixel++)
        set_counts(line, pixel, pixel, random_range(1, most_used));
    endfunction

    function tb_line new_line(int rt, int mask_index, bit clear, int used);
      tb_line line;
      line = new();
      line.serial = lines_made;
      lines_made++;
      line.record.name = $sformatf("line %0d", line.serial);
      line.record.addr = random32();
      line.record.rt = RT_BITS'(rt);
      line.record.mask_index = MASK_INDEX_BITS'(mask_index);
      line.record.mask_clear = clear;
      for (int beat = 0; beat < BEATS_PER_LINE; beat++)
        line.record.color[beat] = random_data();
      set_counts(line, 0, LINE_PIXELS - 1, used);
      return line;
    endfunction
  endclass

  stimulus_source stimulus = new();

  // COLOR STREAM BUILDING
  class source_beat;
    bit     is_config = 1'b0;
    tb_line line;
    int     beat = 0;
    int     rt = 0;
    bit     resolve = 1'b0;
    int     gap = 0;              // idle cycles before the beat is offered
  endclass

  source_beat build_beats [$];
  tb_line     build_planes [$];

  function automatic void add_beat(tb_line line, int beat, int gap);
    source_beat item;
    item = new();
    item.is_config = 1'b0;
    item.line = line;
    item.beat = beat;
    item.gap = gap;
    build_beats.push_back(item);
    if (beat == 0)
      build_planes.push_back(line);
  endfunction

  function automatic void add_line(tb_line line, int gap);
    for (int beat = 0; beat < BEATS_PER_LINE; beat++)
      add_beat(line, beat, beat == 0 ? gap : 0);
  endfunction

  function automatic void add_packet(int rt, bit resolve, int gap);
    source_beat item;
    item = new();
    item.is_config = 1'b1;
    item.rt = rt;
    item.resolve = resolve;
    item.gap = gap;
    build_beats.push_back(item);
  endfunction

  // MODEL STATE AND EXPECTED BEATS
  unit_state state = new();
  int        input_beat = 0;      // data beats taken in the current line
  bit        lines_dropped = 1'b0;
  bit        fabric_window = 1'b0;
  tb_line    color_lines [$];
  int        color_beats [$];
  tb_line    pointer_lines [$];
  int        pointer_beats [$];
  tb_line    mask_lines [$];
  tb_line    accepted_lines [$];
  int        epoch_lines = 0;     // lines taken since the fill link last went down
  int        epoch_credits = 0;

  // A line in flight across a fabric reset can switch to zero pointers at any beat not yet seen.
  function automatic void mark_ambiguous(tb_line line);
    if (line.ambiguous)
      return;
    line.ambiguous = 1'b1;
    line.candidates = ANY_SWITCH & ~((1 << line.color_out_count) - 1);
  endfunction

  function automatic int usable_candidates(tb_line line);
    return line.plane_beats_taken < BEATS_PER_LINE ? line.candidates & 1 : line.candidates;
  endfunction

  function automatic int shown_candidate(int candidates);
    for (int real_beats = BEATS_PER_LINE; real_beats >= 0; real_beats--)
      if (candidates[real_beats])
        return real_beats;
    return BEATS_PER_LINE;
  endfunction

  function automatic void drop_lines_in_flight();
    note($sformatf("core reset drops %0d color beats in flight", color_lines.size()));
    color_lines.delete();
    color_beats.delete();
    pointer_lines.delete();
    pointer_beats.delete();
    mask_lines.delete();
    state.core_reset();
    input_beat = 0;
    lines_dropped = 1'b1;
  endfunction

  // COLOR SOURCE
  source_beat source_queue [$];
  source_beat source_current;
  bit         source_offering = 1'b0;
  int         source_wait = -1;
  int         source_deadline = -1;
  int         last_data_cycle = -100;
  int         last_data_beat = BEATS_PER_LINE - 1;
  int         last_transfer_cycle = -100;
  bit         ready_watch = 1'b0;
  int         ready_deadline = 0;
  bit         first_ready_offered = 1'b0;

  function automatic bit drained();
    return source_queue.size() == 0 && !source_offering && color_lines.size() == 0 && pointer_lines.size() == 0
           && mask_lines.size() == 0;
  endfunction

  function automatic void idle_color_inputs();
    color_in_valid = 1'b0;
    color_in_data = stimulus.random_data();
    color_in_config = stimulus.random32() % 2 == 1;
    color_in_rt = RT_BITS'(stimulus.random32());
    color_in_addr = stimulus.random32();
    color_in_mask_index = MASK_INDEX_BITS'(stimulus.random32());
    color_in_mask_clear = stimulus.random32() % 2 == 1;
  endfunction

  function automatic void start_offer(source_beat item);
    source_offering = 1'b1;
    source_deadline = -1;
    color_in_valid = 1'b1;
    color_in_addr = stimulus.random32();
    color_in_mask_index = MASK_INDEX_BITS'(stimulus.random32());
    color_in_mask_clear = stimulus.random32() % 2 == 1;
    if (item.is_config) begin
      color_in_config = 1'b1;
      color_in_data = stimulus.random_data();
      color_in_data[0] = item.resolve;
      color_in_rt = RT_BITS'(item.rt);
      if (core_cycle - last_reset_cycle > 64 && !(last_data_cycle == last_transfer_cycle && last_data_beat == 0))
        source_deadline = core_cycle + 2;
    end else begin
      color_in_config = 1'b0;
      color_in_data = item.line.record.color[item.beat];
      color_in_rt = RT_BITS'(stimulus.random32());
      if (item.beat == 0) begin
        color_in_rt = item.line.record.rt;
        color_in_addr = item.line.record.addr;
        color_in_mask_index = item.line.record.mask_index;
        color_in_mask_clear = item.line.record.mask_clear;
      end
      // Once beat 1 is taken the line has started, and later beats offered at once are taken at the line's rate.
      if (item.beat >= 2 && last_data_beat == item.beat - 1 && last_data_cycle == core_cycle - 1
          && last_transfer_cycle == last_data_cycle)
        source_deadline = core_cycle + (item.line.resolve && RESOLVE_LANES == 2 ? 1 : 0);
    end
  endfunction

  function automatic void take_line(tb_line line);
    epoch_lines++;
    line.accepted = 1'b1;
    line.resolve = state.mode(line.record.rt);
    line.taken_cycle = core_cycle;
    if (fabric_window)
      mark_ambiguous(line);
    accepted_lines.push_back(line);
    if (line.resolve) begin
      color_lines.push_back(line);
      color_beats.push_back(0);
    end else begin
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        color_lines.push_back(line);
        color_beats.push_back(beat);
        pointer_lines.push_back(line);
        pointer_beats.push_back(beat);
      end
      mask_lines.push_back(line);
    end
    note($sformatf("%s taken: rt %0d, %s, mask index %0d%s", line.record.name, line.record.rt,
                   line.resolve ? "resolve" : "save", line.record.mask_index, line.record.mask_clear ? " clear" : ""));
  endfunction

  function automatic void take_beat(source_beat item);
    last_transfer_cycle = core_cycle;
    if (item.is_config) begin
      state.configure(RT_BITS'(item.rt), item.resolve);
      note($sformatf("configuration packet taken: rt %0d %s", item.rt, item.resolve ? "resolve" : "save"));
      return;
    end
    if (item.beat != input_beat)
      fail($sformatf("testbench framing: %s beat %0d sent as beat %0d", item.line.record.name, item.beat, input_beat));
    input_beat = (input_beat + 1) % BEATS_PER_LINE;
    note($sformatf("%s beat %0d taken", item.line.record.name, item.beat));
    last_data_cycle = core_cycle;
    last_data_beat = item.beat;
    if (item.beat == 0)
      take_line(item.line);
  endfunction

  function automatic void drive_source();
    if (!core_rst_n) begin
      source_offering = 1'b0;
      source_wait = -1;
      idle_color_inputs();
      return;
    end
    if (!source_offering && source_queue.size() > 0) begin
      if (source_wait < 0)
        source_wait = source_queue[0].gap;
      if (source_wait == 0) begin
        source_current = source_queue.pop_front();
        source_wait = -1;
        start_offer(source_current);
      end else
        source_wait--;
    end
    if (!source_offering)
      idle_color_inputs();

    // The queue reset is taken to reach the core side within 8 cycles of the pin, and it lasts until after the pin rises.
    if (!fabric_rst_n && fabric_reset_core_cycles >= 8 && input_beat == 0 && color_in_ready)
      fail("color_in_ready is high at a line boundary while the pointer queue is in reset");

    if (ready_watch && color_in_ready) begin
      ready_watch = 1'b0;
      first_ready_offered = source_offering;
    end else if (ready_watch && core_cycle > ready_deadline) begin
      ready_watch = 1'b0;
      fail("color_in_ready did not rise within 24 cycles after the reset");
    end

    if (source_offering && color_in_ready) begin
      take_beat(source_current);
      source_offering = 1'b0;
    end else if (source_offering && source_deadline >= 0 && core_cycle >= source_deadline) begin
      source_deadline = -1;
      if (source_current.is_config)
        fail("configuration packet not taken within 3 cycles although no line was waiting");
      else
        fail($sformatf("%s beat %0d stalled inside a started line", source_current.line.record.name, source_current.beat));
    end
  endfunction

  // DOWNSTREAM BUFFERS
  class sink_state;
    string name;
    int    depth;
    int    occupancy = 0;
    int    due [$];               // cycle at which each held entry is freed
    int    delay_low = 1;
    int    delay_high = 1;
    bit    hold = 1'b0;
    bit    random_holds = 1'b0;
    int    hold_end = -1;

    function new(string name, int depth);
      this.name = name;
      this.depth = depth;
    endfunction
  endclass

  sink_state color_sink = new("color", COLOR_OUT_CREDITS);
  sink_state pointer_sink = new("pointer", POINTER_OUT_CREDITS);
  sink_state mask_sink = new("mask", MASK_OUT_CREDITS);

  function automatic bit sink_cycle(sink_state sink, logic valid);
    bit credit;
    credit = 1'b0;
    if (!core_rst_n) begin
      sink.occupancy = 0;
      sink.due.delete();
      return 1'b0;
    end
    if (valid && core_acted) begin
      if (sink.occupancy >= sink.depth)
        fail($sformatf("%s beat arrived at a full downstream buffer of %0d entries", sink.name, sink.depth));
      sink.occupancy++;
      sink.due.push_back(core_cycle + stimulus.random_range(sink.delay_low, sink.delay_high));
    end
    if (sink.random_holds && sink.hold_end < 0 && stimulus.chance(1))
      sink.hold_end = core_cycle + stimulus.random_range(5, 60);
    if (sink.hold_end >= 0 && core_cycle >= sink.hold_end)
      sink.hold_end = -1;
    if (!sink.hold && sink.hold_end < 0 && sink.due.size() > 0 && sink.due[0] <= core_cycle) begin
      void'(sink.due.pop_front());
      sink.occupancy--;
      credit = 1'b1;
    end
    return credit;
  endfunction

  function automatic void set_sinks(int delay_low, int delay_high, bit random_holds);
    color_sink.delay_low = delay_low;
    color_sink.delay_high = delay_high;
    color_sink.random_holds = random_holds;
    pointer_sink.delay_low = delay_low;
    pointer_sink.delay_high = random_holds ? stimulus.random_range(delay_low, delay_high) : delay_high;
    pointer_sink.random_holds = random_holds;
    mask_sink.delay_low = delay_low;
    mask_sink.delay_high = random_holds ? stimulus.random_range(delay_low, delay_high) : delay_high;
    mask_sink.random_holds = random_holds;
  endfunction

  // OUTPUT CHECKS
  bit                   color_seen = 1'b0;
  logic [DATA_BITS-1:0] color_last_data;
  logic [ADDR_BITS-1:0] color_last_addr;
  logic [RT_BITS-1:0]   color_last_rt;
  logic [1:0]           color_last_beat;
  logic                 color_last_resolved;
  bit                   pointer_seen = 1'b0;
  pointer_beat_t        pointer_last_data;
  logic [ADDR_BITS-1:0] pointer_last_addr;
  logic [RT_BITS-1:0]   pointer_last_rt;
  logic [1:0]           pointer_last_beat;
  bit                   mask_seen = 1'b0;
  mask_entry_t          mask_last_data;
  logic [ADDR_BITS-1:0] mask_last_addr;
  logic [RT_BITS-1:0]   mask_last_rt;
  logic [1:0]           mask_last_max;
  logic                 mask_last_grew;
  int                   color_serial_now;

  function automatic string describe_color(data_beat_t expected, data_beat_t actual, bit resolve);
    for (int word = 0; word < DATA_BITS / 32; word++)
      if (expected[32*word +: 32] !== actual[32*word +: 32]) begin
        if (resolve)
          return $sformatf("resolved pixel %0d of input beat %0d: expected %h, got %h",
                           PIXELS_PER_SLICE * (word / 16) + word % 4, (word % 16) / 4,
                           expected[32*word +: 32], actual[32*word +: 32]);
        return $sformatf("pixel %0d slot %0d: expected %h, got %h", word / FRAGMENTS, word % FRAGMENTS,
                         expected[32*word +: 32], actual[32*word +: 32]);
      end
    return "no difference";
  endfunction

  function automatic string describe_pointers(pointer_beat_t expected, pointer_beat_t actual);
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++)
      if (expected[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS] !== actual[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS])
        return $sformatf("pixel %0d: expected %h, got %h", pixel, expected[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS],
                         actual[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS]);
    return "no difference";
  endfunction

  function automatic data_beat_t expected_color(tb_line line, int real_beats, int beat);
    line_result result;
    result = line.result(real_beats);
    return line.resolve ? result.color[0] : result.color[beat];
  endfunction

  function automatic void check_color_beat(tb_line line, int beat);
    string where;
    int    candidates;
    int    kept;
    where = $sformatf("%s beat %0d", line.record.name, beat);
    candidates = usable_candidates(line);
    kept = 0;
    if (line.first_out_cycle < 0) begin
      line.first_out_cycle = core_cycle;
      if (!line.ambiguous && line.plane_beats_taken < BEATS_PER_LINE)
        fail($sformatf("%s left before its pointer plane was sent (%0d of 4 fill beats)", line.record.name,
                       line.plane_beats_taken));
    end
    if (color_out_addr !== line.record.addr)
      fail($sformatf("color_out_addr of %s: expected %h, got %h", where, line.record.addr, color_out_addr));
    if (color_out_rt !== line.record.rt)
      fail($sformatf("color_out_rt of %s: expected %0d, got %0d", where, line.record.rt, color_out_rt));
    if (color_out_resolved !== line.resolve)
      fail($sformatf("color_out_resolved of %s: expected %0d, got %0d", where, line.resolve, color_out_resolved));
    if (color_out_beat !== (line.resolve ? 2'd0 : 2'(beat)))
      fail($sformatf("color_out_beat of %s: got %0d", where, color_out_beat));
    for (int real_beats = 0; real_beats <= BEATS_PER_LINE; real_beats++)
      if (candidates[real_beats] && color_out_data === expected_color(line, real_beats, beat))
        kept |= 1 << real_beats;
    if (kept == 0)
      fail($sformatf("color_out_data of %s, %s", where,
                     describe_color(expected_color(line, shown_candidate(candidates), beat), color_out_data, line.resolve)));
    else
      line.candidates = kept;
    line.color_out_count++;
  endfunction

  function automatic void check_pointer_beat(tb_line line, int beat);
    string where;
    int    candidates;
    int    kept;
    where = $sformatf("%s beat %0d", line.record.name, beat);
    candidates = usable_candidates(line);
    kept = 0;
    if (pointer_out_addr !== line.record.addr)
      fail($sformatf("pointer_out_addr of %s: expected %h, got %h", where, line.record.addr, pointer_out_addr));
    if (pointer_out_rt !== line.record.rt)
      fail($sformatf("pointer_out_rt of %s: expected %0d, got %0d", where, line.record.rt, pointer_out_rt));
    if (pointer_out_beat !== 2'(beat))
      fail($sformatf("pointer_out_beat of %s: got %0d", where, pointer_out_beat));
    for (int real_beats = 0; real_beats <= BEATS_PER_LINE; real_beats++)
      if (candidates[real_beats] && pointer_out_data === line.result(real_beats).pointers[beat])
        kept |= 1 << real_beats;
    if (kept == 0)
      fail($sformatf("pointer_out_data of %s, %s", where,
                     describe_pointers(line.result(shown_candidate(candidates)).pointers[beat], pointer_out_data)));
    else
      line.candidates = kept;
  endfunction

  function automatic void check_mask_beat(tb_line line);
    string       where;
    int          candidates;
    int          kept;
    int          shown;
    mask_entry_t merged;
    mask_entry_t kept_merged;
    mask_entry_t base;
    logic [1:0]  largest;
    bit          grew;
    where = line.record.name;
    candidates = usable_candidates(line);
    kept = 0;
    if (mask_out_addr !== line.record.addr)
      fail($sformatf("mask_out_addr of %s: expected %h, got %h", where, line.record.addr, mask_out_addr));
    if (mask_out_rt !== line.record.rt)
      fail($sformatf("mask_out_rt of %s: expected %0d, got %0d", where, line.record.rt, mask_out_rt));
    if (line.color_out_count < BEATS_PER_LINE)
      fail($sformatf("mask beat of %s left before its last color beat", where));
    for (int real_beats = 0; real_beats <= BEATS_PER_LINE; real_beats++)
      if (candidates[real_beats]) begin
        state.merge(line.record.mask_index, line.record.mask_clear, line.result(real_beats).counts, merged, largest, grew);
        if (mask_out_data === merged && mask_out_max === largest && mask_out_grew === grew) begin
          kept |= 1 << real_beats;
          kept_merged = merged;
        end
      end
    if (kept == 0) begin
      shown = shown_candidate(candidates);
      base = state.baseline(line.record.mask_index, line.record.mask_clear);
      state.merge(line.record.mask_index, line.record.mask_clear, line.result(shown).counts, merged, largest, grew);
      if (mask_out_max !== largest)
        fail($sformatf("mask_out_max of %s (index %0d): expected %0d, got %0d", where, line.record.mask_index, largest,
                       mask_out_max));
      if (mask_out_grew !== grew)
        fail($sformatf("mask_out_grew of %s (index %0d): expected %0d, got %0d", where, line.record.mask_index, grew,
                       mask_out_grew));
      for (int pixel = 0; pixel < LINE_PIXELS; pixel++)
        if (mask_out_data[2*pixel +: 2] !== merged[2*pixel +: 2]) begin
          fail($sformatf("mask_out_data of %s (index %0d) pixel %0d: expected code %0d (baseline %0d, line %0d), got %0d",
                         where, line.record.mask_index, pixel, merged[2*pixel +: 2], base[2*pixel +: 2],
                         line.result(shown).counts[2*pixel +: 2], mask_out_data[2*pixel +: 2]));
          break;
        end
      kept_merged = merged;
    end else
      line.candidates = kept;
    state.write(line.record.mask_index, kept_merged);
    line.mask_out = 1'b1;
  endfunction

  function automatic void check_outputs();
    if (core_reset_edges >= 3 && color_in_ready)
      fail("color_in_ready is high after the third edge of core reset");
    if (core_reset_edges >= 4) begin
      if (color_out_valid || pointer_out_valid || mask_out_valid)
        fail($sformatf("output valids high after the fourth edge of core reset: color %0d, pointer %0d, mask %0d",
                       color_out_valid, pointer_out_valid, mask_out_valid));
      if (!lines_dropped)
        drop_lines_in_flight();
    end

    // COLOR STREAM
    color_serial_now = -1;
    if (color_out_valid && core_reset_edges < 3) begin
      progress_cycle = core_cycle;
      if (color_lines.size() == 0)
        fail("color beat with no line in flight");
      else begin
        tb_line line;
        line = color_lines.pop_front();
        color_serial_now = line.serial;
        check_color_beat(line, color_beats.pop_front());
        note($sformatf("color beat of %s, beat %0d", line.record.name, color_out_beat));
      end
    end else if (color_seen && !color_out_valid) begin
      if (color_out_data !== color_last_data)
        fail("color_out_data changed while color_out_valid is low");
      if (color_out_addr !== color_last_addr || color_out_rt !== color_last_rt)
        fail("color_out_addr or color_out_rt changed while color_out_valid is low");
      if (color_out_beat !== color_last_beat || color_out_resolved !== color_last_resolved)
        fail("color_out_beat or color_out_resolved changed while color_out_valid is low");
    end
    if (color_out_valid) begin
      color_seen = 1'b1;
      color_last_data = color_out_data;
      color_last_addr = color_out_addr;
      color_last_rt = color_out_rt;
      color_last_beat = color_out_beat;
      color_last_resolved = color_out_resolved;
    end

    // POINTER STREAM
    if (core_reset_edges < 3 && pointer_out_valid !== (color_out_valid && !color_out_resolved))
      fail($sformatf("pointer_out_valid is %0d with color_out_valid %0d and color_out_resolved %0d", pointer_out_valid,
                     color_out_valid, color_out_resolved));
    if (pointer_out_valid && core_reset_edges < 3) begin
      if (pointer_lines.size() == 0)
        fail("pointer beat with no save line in flight");
      else begin
        tb_line line;
        line = pointer_lines.pop_front();
        if (line.serial != color_serial_now)
          fail($sformatf("pointer beat of %s left without its color beat", line.record.name));
        check_pointer_beat(line, pointer_beats.pop_front());
      end
    end else if (pointer_seen && !pointer_out_valid) begin
      if (pointer_out_data !== pointer_last_data)
        fail("pointer_out_data changed while pointer_out_valid is low");
      if (pointer_out_addr !== pointer_last_addr || pointer_out_rt !== pointer_last_rt || pointer_out_beat !== pointer_last_beat)
        fail("pointer_out_addr, pointer_out_rt or pointer_out_beat changed while pointer_out_valid is low");
    end
    if (pointer_out_valid) begin
      pointer_seen = 1'b1;
      pointer_last_data = pointer_out_data;
      pointer_last_addr = pointer_out_addr;
      pointer_last_rt = pointer_out_rt;
      pointer_last_beat = pointer_out_beat;
    end

    // MASK STREAM
    if (mask_out_valid && core_reset_edges < 3) begin
      progress_cycle = core_cycle;
      if (mask_lines.size() == 0)
        fail("mask beat with no save line in flight");
      else begin
        tb_line line;
        line = mask_lines.pop_front();
        check_mask_beat(line);
        note($sformatf("mask beat of %s: max %0d, grew %0d", line.record.name, mask_out_max, mask_out_grew));
      end
    end else if (mask_seen && !mask_out_valid) begin
      if (mask_out_data !== mask_last_data)
        fail("mask_out_data changed while mask_out_valid is low");
      if (mask_out_addr !== mask_last_addr || mask_out_rt !== mask_last_rt)
        fail("mask_out_addr or mask_out_rt changed while mask_out_valid is low");
      if (mask_out_max !== mask_last_max || mask_out_grew !== mask_last_grew)
        fail("mask_out_max or mask_out_grew changed while mask_out_valid is low");
    end
    if (mask_out_valid) begin
      mask_seen = 1'b1;
      mask_last_data = mask_out_data;
      mask_last_addr = mask_out_addr;
      mask_last_rt = mask_out_rt;
      mask_last_max = mask_out_max;
      mask_last_grew = mask_out_grew;
    end

    if (color_lines.size() == 0 && mask_lines.size() == 0)
      progress_cycle = core_cycle;
  endfunction

  // CORE CLOCK PROCESS
  // Inputs change and outputs are read at the falling edge, half a cycle away from every register.
  always @(negedge core_clk) begin
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish in %0d core cycles", watchdog_cycles));
      $finish;
    end
    if (core_cycle - progress_cycle > 1500) begin
      fail($sformatf("no output beat for 1500 cycles with %0d color beats expected", color_lines.size()));
      $finish;
    end
    if (core_rst_n)
      lines_dropped = 1'b0;
    if (trace)
      $display("[%0d] core_rst_n %b fabric_rst_n %b | in %b%b cfg %b | out c%b p%b m%b | credit c%b p%b m%b | link %b fill %b fill_credit %b",
               core_cycle, core_rst_n, fabric_rst_n, color_in_valid, color_in_ready, color_in_config, color_out_valid,
               pointer_out_valid, mask_out_valid, color_out_credit, pointer_out_credit, mask_out_credit, pointer_fill_link_up,
               pointer_fill_valid, pointer_fill_credit);
    if (core_acted)
      check_outputs();
    color_out_credit = sink_cycle(color_sink, color_out_valid);
    pointer_out_credit = sink_cycle(pointer_sink, pointer_out_valid);
    mask_out_credit = sink_cycle(mask_sink, mask_out_valid);
    drive_source();
  end

  // FILL LINK PARTNER
  tb_line partner_planes [$];     // planes of the current flush not yet started
  tb_line partner_next [$];       // planes of the flush that starts once the link is back
  bit     partner_has_next = 1'b0;
  bit     partner_fall_seen = 1'b1;
  tb_line partner_plane;
  bit     partner_busy = 1'b0;    // partner_plane is being sent
  int     partner_beat = 0;
  int     partner_credits = 0;
  int     partner_outstanding = 0;
  int     partner_state = 0;      // 0 link down, 1 credits arrive next cycle, 2 sending
  bit     partner_eager = 1'b0;
  bit     partner_noisy = 1'b0;
  int     partner_rate = 0;       // 0 every cycle, 1 eight beats in nine cycles, 2 random gaps
  int     partner_idle_percent = 0;
  bit     partner_random_pauses = 1'b0;
  int     partner_pause_end = -1;
  int     partner_phase = 0;
  int     partner_plane_limit = -1;
  int     partner_beat_limit = -1;
  int     partner_planes_started = 0;
  int     partner_beats_sent = 0;
  bit     link_fell = 1'b0;
  bit     first_cycle_fill = 1'b0;

  function automatic void adopt_next_flush();
    partner_planes = partner_next;
    partner_next.delete();
    partner_has_next = 1'b0;
    partner_planes_started = 0;
    partner_beats_sent = 0;
  endfunction

  function automatic void drive_partner();
    bit link;
    bit rise;
    bit gate;
    link = pointer_fill_link_up;
    rise = 1'b0;
    pointer_fill_valid = 1'b0;
    pointer_fill_data = stimulus.random_pointers();
    if (!fabric_acted)
      return;
    if (fabric_reset_edges >= 3 && (link || pointer_fill_credit))
      fail("pointer_fill_link_up or pointer_fill_credit is high after the third edge of fabric reset");

    if (!link) begin
      if (partner_state != 0) begin
        note($sformatf("fill link down: partner drops %0d planes", partner_planes.size() + int'(partner_busy)));
        partner_planes.delete();
        partner_busy = 1'b0;
        epoch_lines = 0;
        epoch_credits = 0;
        partner_beat = 0;
      end
      partner_state = 0;
      partner_credits = 0;
      partner_outstanding = 0;
      partner_fall_seen = 1'b1;
      link_fell = 1'b1;
      if (partner_noisy && stimulus.chance(50))
        pointer_fill_valid = 1'b1;
      return;
    end

    if (partner_state == 0) begin
      rise = 1'b1;
      partner_state = partner_eager ? 2 : 1;
      partner_credits = partner_eager ? QUEUE_SLOTS : 0;
      note("fill link up");
    end else if (partner_state == 1) begin
      partner_state = 2;
      partner_credits = QUEUE_SLOTS;
    end
    if (partner_has_next && partner_fall_seen)
      adopt_next_flush();

    if (pointer_fill_credit) begin
      epoch_credits++;
      if (partner_outstanding == 0)
        fail("pointer_fill_credit returned with no plane outstanding");
      else if (epoch_credits > epoch_lines)
        fail("pointer_fill_credit returned before the line of its plane was taken");
      else begin
        partner_outstanding--;
        partner_credits++;
      end
    end

    gate = 1'b1;
    if (partner_rate == 1)
      gate = partner_phase != 8;
    else if (partner_rate == 2)
      gate = !stimulus.chance(partner_idle_percent);
    partner_phase = (partner_phase + 1) % 9;
    if (partner_random_pauses && partner_pause_end < 0 && stimulus.chance(1))
      partner_pause_end = fabric_cycle + stimulus.random_range(5, 40);
    if (partner_pause_end >= 0 && fabric_cycle >= partner_pause_end)
      partner_pause_end = -1;
    if (rise)
      gate = 1'b1;
    if (partner_pause_end >= 0 || partner_state != 2 || (partner_beat_limit >= 0 && partner_beats_sent >= partner_beat_limit))
      gate = 1'b0;

    if (gate && !partner_busy && partner_planes.size() > 0 && partner_credits > 0
        && (partner_plane_limit < 0 || partner_planes_started < partner_plane_limit)) begin
      partner_plane = partner_planes.pop_front();
      partner_busy = 1'b1;
      partner_beat = 0;
      partner_credits--;
      partner_outstanding++;
      partner_planes_started++;
    end
    if (gate && partner_busy) begin
      pointer_fill_valid = 1'b1;
      pointer_fill_data = partner_plane.record.plane[partner_beat];
      partner_plane.plane_beats_taken++;
      partner_beats_sent++;
      if (rise)
        first_cycle_fill = 1'b1;
      partner_beat++;
      if (partner_beat == BEATS_PER_LINE)
        partner_busy = 1'b0;
    end
  endfunction

  always @(negedge fabric_clk)
    drive_partner();

  // SEQUENCING
  // The sequence acts a quarter cycle after the rising edge, clear of the processes at the falling edge.
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns / 4.0 * 1ns);
  endtask

  // FLUSHES
  function automatic void send_flush();
    foreach (build_beats[index])
      source_queue.push_back(build_beats[index]);
    foreach (build_planes[index])
      partner_planes.push_back(build_planes[index]);
    build_beats.delete();
    build_planes.delete();
  endfunction

  // Planes for after a link restart
  function automatic void send_planes_after_link();
    partner_next = build_planes;
    partner_has_next = 1'b1;
    partner_fall_seen = partner_state == 0;
    build_planes.delete();
  endfunction

  function automatic void send_beats();
    foreach (build_beats[index])
      source_queue.push_back(build_beats[index]);
    build_beats.delete();
  endfunction

  task automatic wait_drained(int limit, string what);
    int start;
    start = core_cycle;
    while (!drained()) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: still %0d color, %0d pointer and %0d mask beats expected after %0d cycles", what,
                       color_lines.size(), pointer_lines.size(), mask_lines.size(), limit));
        return;
      end
      step();
    end
  endtask

  task automatic wait_fill_credits(int limit);
    int start;
    start = core_cycle;
    while (partner_outstanding != 0 || partner_busy) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d fill credits not returned after the lines drained", partner_outstanding));
        return;
      end
      step();
    end
  endtask

  task automatic wait_sinks_empty();
    while (color_sink.due.size() != 0 || pointer_sink.due.size() != 0 || mask_sink.due.size() != 0)
      step();
  endtask

  task automatic wait_lines_done(tb_line lines [$], int limit, string what);
    int start;
    bit all_done;
    start = core_cycle;
    forever begin
      all_done = 1'b1;
      foreach (lines[index])
        if (!lines[index].done())
          all_done = 1'b0;
      if (all_done)
        return;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s did not complete within %0d cycles", what, limit));
        return;
      end
      step();
    end
  endtask

  task automatic wait_accepted(tb_line line, int limit);
    int start;
    start = core_cycle;
    while (!line.accepted) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("%s was not taken within %0d cycles", line.record.name, limit));
        return;
      end
      step();
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    step(8);
    core_rst_n = 1'b1;
    step(1);
    fabric_rst_n = 1'b1;
    ready_watch = 1'b1;
    ready_deadline = core_cycle + 24;
  endtask

  // RESETS
  task automatic wait_source_between_beats();
    while (source_offering && !source_current.is_config && source_current.beat == 0)
      step();
  endtask

  // Trim the flush to the line in progress
  function automatic void finish_line_in_progress();
    source_beat kept [$];
    int remaining;
    remaining = input_beat == 0 ? 0 : BEATS_PER_LINE - input_beat;
    if (source_offering && !source_current.is_config && remaining > 0)
      remaining--;
    foreach (source_queue[index]) begin
      if (remaining == 0)
        break;
      kept.push_back(source_queue[index]);
      if (!source_queue[index].is_config)
        remaining--;
    end
    source_queue = kept;
    source_wait = -1;
  endfunction

  task automatic apply_core_reset(int cycles);
    wait_source_between_beats();
    core_rst_n = 1'b0;
    source_queue.delete();
    source_wait = -1;
    link_fell = 1'b0;
    first_cycle_fill = 1'b0;
    note("core reset applied");
    step(cycles);
    core_rst_n = 1'b1;
    ready_watch = 1'b1;
    ready_deadline = core_cycle + 24;
    first_ready_offered = 1'b0;
  endtask

  function automatic void assert_fabric_reset();
    fabric_rst_n = 1'b0;
    fabric_window = 1'b1;
    foreach (color_lines[index])
      mark_ambiguous(color_lines[index]);
    foreach (mask_lines[index])
      mark_ambiguous(mask_lines[index]);
    finish_line_in_progress();
    link_fell = 1'b0;
    first_cycle_fill = 1'b0;
    note("fabric reset applied");
  endfunction

  task automatic wait_link_back();
    int start;
    start = core_cycle;
    while (!(link_fell && pointer_fill_link_up)) begin
      if (core_cycle - start > 60) begin
        fail("pointer_fill_link_up did not return within 60 cycles after the fabric reset");
        return;
      end
      step();
    end
  endtask

  // The specification bounds no delay from the pin to the queue reset on the core side. A line taken before that
  // reset arrives runs on zero pointers, so the cache restarts only once pointer_fill_link_up is back, by which time
  // the core side has been reset. With finish_line set, the pin stays low until the line in progress is taken.
  task automatic apply_fabric_reset(int cycles, bit finish_line);
    int start;
    wait_source_between_beats();
    assert_fabric_reset();
    step(cycles);
    start = core_cycle;
    while (finish_line && (source_queue.size() != 0 || source_offering) && core_cycle - start < 40)
      step();
    fabric_rst_n = 1'b1;
    wait_link_back();
  endtask

  task automatic restart_after_fabric_reset();
    fabric_window = 1'b0;
    ready_watch = !color_in_ready;
    ready_deadline = core_cycle + 24;
    first_ready_offered = 1'b0;
    send_beats();
  endtask

  task automatic check_restart(bit expect_first_ready, bit expect_first_fill);
    step(40);
    if (!link_fell)
      fail("pointer_fill_link_up did not fall after the reset");
    if (expect_first_ready && !first_ready_offered)
      fail("testbench: no beat was offered in the first cycle of color_in_ready");
    if (expect_first_fill && !first_cycle_fill)
      fail("testbench: no fill beat was sent in the first cycle of pointer_fill_link_up");
  endtask

  // TRAFFIC
  function automatic int random_gap();
    int pick;
    pick = stimulus.random_range(0, 99);
    if (pick < 55)
      return 0;
    if (pick < 80)
      return stimulus.random_range(1, 2);
    if (pick < 95)
      return stimulus.random_range(3, 6);
    return stimulus.random_range(7, 20);
  endfunction

  function automatic int random_index();
    int pool [6] = '{0, 1, 2, 3, 64, 127};
    return stimulus.chance(80) ? pool[stimulus.random_range(0, 5)] : stimulus.random_range(0, 127);
  endfunction

  function automatic void random_lines(int count, int packet_percent);
    for (int number = 0; number < count; number++) begin
      tb_line line;
      if (stimulus.chance(packet_percent)) begin
        add_packet(stimulus.random_range(0, 7), stimulus.chance(50), random_gap());
        if (stimulus.chance(20))
          add_packet(stimulus.random_range(0, 7), stimulus.chance(50), 0);
      end
      line = stimulus.new_line(stimulus.random_range(0, 7), random_index(), stimulus.chance(25), 0);
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (beat > 0 && stimulus.chance(packet_percent / 3))
          add_packet(stimulus.random_range(0, 7), stimulus.chance(50), stimulus.chance(50) ? 0 : stimulus.random_range(1, 3));
        add_beat(line, beat, beat == 0 ? random_gap() : stimulus.chance(10) ? stimulus.random_range(1, 3) : 0);
      end
    end
  endfunction

  // First line after a reset
  function automatic void lead_line(int rt);
    add_line(stimulus.new_line(rt, stimulus.random_range(0, 127), 1'b0, 0), 0);
  endfunction

  // Fisher-Yates shuffle on the bench's own generator
  function automatic void shuffle_indices(ref int indices [$]);
    for (int place = indices.size() - 1; place > 0; place--) begin
      int other;
      int held;
      other = stimulus.random_range(0, place);
      held = indices[place];
      indices[place] = indices[other];
      indices[other] = held;
    end
  endfunction

  // Lines of one mode on targets first_rt to first_rt + 3, back to back, one for each mask index given.
  // A line whose index came earlier in the phase never clears, so it merges into the entry that line left.
  function automatic void phase_lines(ref tb_line phase [$], input int indices [$], input int first_rt);
    bit seen [ENTRIES];
    foreach (indices[number]) begin
      tb_line line;
      bit     clear;
      clear = stimulus.chance(25) && !seen[indices[number]];
      line = stimulus.new_line(first_rt + stimulus.random_range(0, 3), indices[number], clear, 0);
      seen[indices[number]] = 1'b1;
      add_line(line, 0);
      phase.push_back(line);
    end
  endfunction

  function automatic real cycles_per_line(tb_line phase [$], int first);
    return real'(phase[phase.size() - 1].first_out_cycle - phase[first].first_out_cycle) / real'(phase.size() - 1 - first);
  endfunction

  // TESTS
  task automatic test_workload();
    localparam int MASK_USES = 2;
    localparam int WARM_UP_LINES = 16;
    int     save_indices [$];
    int     resolve_indices [$];
    tb_line save_phase [$];
    tb_line resolve_phase [$];
    int     lines;
    int     start;
    int     latency;
    int     longest;
    partner_rate = 1;
    set_sinks(1, 1, 1'b0);

    // Every mask entry twice, in shuffled order
    for (int round = 0; round < MASK_USES; round++)
      for (int index = 0; index < ENTRIES; index++)
        save_indices.push_back(index);
    shuffle_indices(save_indices);
    foreach (save_indices[number])
      resolve_indices.push_back(stimulus.random_range(0, ENTRIES - 1));

    for (int rt = 4; rt < 8; rt++)
      add_packet(rt, 1'b1, 0);
    phase_lines(save_phase, save_indices, 0);
    phase_lines(resolve_phase, resolve_indices, 4);
    lines = save_phase.size() + resolve_phase.size();
    start = core_cycle;
    partner_planes = build_planes;
    build_planes.delete();
    power_on();

    // Cache starts eight planes behind
    while (partner_planes_started < 8 && core_cycle - start < 400)
      step();
    send_beats();
    wait_drained(4 * BEATS_PER_LINE * lines, "workload");
    wait_fill_credits(200);

    longest = 0;
    foreach (accepted_lines[index]) begin
      latency = accepted_lines[index].first_out_cycle - accepted_lines[index].taken_cycle;
      if (latency > longest)
        longest = latency;
    end
    // Rates leave out the first 16 lines of each phase, which hold the start-up and the change of mode
    $display("FIGURE save_cycles_per_line %0.3f", cycles_per_line(save_phase, WARM_UP_LINES));
    $display("FIGURE resolve_cycles_per_line %0.3f", cycles_per_line(resolve_phase, WARM_UP_LINES));
    $display("FIGURE first_beat_latency_cycles %0d", longest);
  endtask

  task automatic test_random();
    partner_rate = 2;
    partner_idle_percent = stimulus.random_range(0, 40);
    partner_random_pauses = 1'b1;
    partner_eager = stimulus.chance(50);
    set_sinks(1, stimulus.random_range(1, 8), 1'b1);
    random_lines(200, 20);
    send_flush();
    power_on();
    wait_drained(12000, "random traffic");
    wait_fill_credits(200);
  endtask

  task automatic test_config();
    tb_line line;
    tb_line held;
    partner_rate = 0;
    power_on();

    // Packets between lines
    add_packet(1, 1'b1, 3);
    add_line(stimulus.new_line(1, 10, 1'b1, 0), 0);
    add_line(stimulus.new_line(0, 11, 1'b1, 0), 2);
    add_packet(2, 1'b1, 0);
    add_line(stimulus.new_line(2, 12, 1'b0, 0), 0);
    add_packet(3, 1'b1, 1);
    add_packet(3, 1'b0, 0);
    add_line(stimulus.new_line(3, 13, 1'b0, 0), 0);

    // Packets inside lines
    for (int place = 1; place < BEATS_PER_LINE; place++) begin
      line = stimulus.new_line(0, 14, 1'b0, 0);
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (beat == place)
          add_packet(0, place % 2 == 1, 0);
        add_beat(line, beat, 0);
      end
      add_line(stimulus.new_line(0, 15, 1'b0, 0), 0);
      line = stimulus.new_line(1, 16, 1'b0, 0);
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        if (beat == place)
          add_packet(1, place % 2 == 0, 2);
        add_beat(line, beat, 0);
      end
      add_line(stimulus.new_line(1, 17, 1'b0, 0), 1);
    end

    // Every target, both modes
    for (int rt = 0; rt < RENDER_TARGETS; rt++) begin
      add_packet(rt, rt % 3 == 0, 0);
      add_line(stimulus.new_line(rt, rt, 1'b0, 0), 0);
      add_packet(rt, rt % 3 != 0, 1);
      add_line(stimulus.new_line(rt, rt, 1'b0, 0), 0);
    end
    send_flush();
    wait_drained(1500, "packets between and inside lines");

    // Packet behind a waiting first beat
    partner_plane_limit = partner_planes_started;
    held = stimulus.new_line(4, 20, 1'b0, 0);
    add_packet(4, 1'b0, 0);
    add_beat(held, 0, 0);
    add_packet(4, 1'b1, 0);
    for (int beat = 1; beat < BEATS_PER_LINE; beat++)
      add_beat(held, beat, 0);
    add_line(stimulus.new_line(4, 21, 1'b0, 0), 0);
    send_flush();
    wait_accepted(held, 100);
    step(30);
    partner_plane_limit = -1;
    wait_drained(500, "packet behind a waiting line");

    // Packet ending a flush
    add_line(stimulus.new_line(5, 22, 1'b1, 0), 0);
    add_packet(5, 1'b1, 0);
    send_flush();
    wait_drained(300, "packet at the end of a flush");
    step(40);
    add_line(stimulus.new_line(5, 23, 1'b0, 0), 0);
    add_packet(5, 1'b0, 0);
    add_line(stimulus.new_line(5, 24, 1'b0, 0), 0);
    send_beats();
    step(30);
    partner_planes = build_planes;
    build_planes.delete();
    wait_drained(300, "flush after a final packet");
    wait_fill_credits(200);
  endtask

  task automatic test_order();
    partner_rate = 0;
    set_sinks(1, 1, 1'b0);
    add_packet(1, 1'b1, 0);
    for (int gap = 0; gap <= 13; gap++) begin
      add_line(stimulus.new_line(1, 0, 1'b0, 0), 20);
      add_line(stimulus.new_line(0, gap, 1'b0, 0), gap);
    end
    for (int gap = 0; gap <= 13; gap++) begin
      add_line(stimulus.new_line(0, gap, 1'b0, 0), 20);
      add_line(stimulus.new_line(1, 0, 1'b0, 0), gap);
    end
    for (int number = 0; number < 12; number++)
      add_line(stimulus.new_line(number % 3 == 0 ? 0 : 1, 3, 1'b0, 0), 0);
    partner_planes = build_planes;
    build_planes.delete();
    power_on();
    step(60);
    send_beats();
    wait_drained(3000, "resolve and save lines at every gap");
    wait_fill_credits(200);
  endtask

  task automatic test_credits();
    tb_line passing [$];
    tb_line line;
    partner_rate = 0;
    set_sinks(1, 2, 1'b0);
    add_packet(1, 1'b1, 0);
    send_flush();
    power_on();
    step(20);

    // Color credits held
    wait_sinks_empty();
    color_sink.hold = 1'b1;
    for (int number = 0; number < (COLOR_OUT_CREDITS - 1) / BEATS_PER_LINE; number++) begin
      add_line(stimulus.new_line(0, 30 + number, 1'b0, 0), 0);
      add_line(stimulus.new_line(1, 0, 1'b0, 0), 0);
    end
    for (int number = 0; number < (COLOR_OUT_CREDITS - 1) % BEATS_PER_LINE - (COLOR_OUT_CREDITS - 1) / BEATS_PER_LINE; number++)
      add_line(stimulus.new_line(1, 0, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 39, 1'b0, 0), 0);
    add_line(stimulus.new_line(1, 0, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 34, 1'b0, 0), 0);
    send_flush();
    step(150);
    color_sink.hold = 1'b0;
    wait_drained(300, "lines after color credits were held");

    // Pointer credits held
    wait_sinks_empty();
    pointer_sink.hold = 1'b1;
    for (int number = 0; number < POINTER_OUT_CREDITS / BEATS_PER_LINE; number++)
      add_line(stimulus.new_line(0, 40 + number, 1'b0, 0), 0);
    passing.delete();
    for (int number = 0; number < 4; number++) begin
      line = stimulus.new_line(1, 0, 1'b0, 0);
      add_line(line, 0);
      passing.push_back(line);
    end
    add_line(stimulus.new_line(0, 45, 1'b0, 0), 0);
    add_line(stimulus.new_line(1, 0, 1'b0, 0), 0);
    send_flush();
    wait_lines_done(passing, 150, "resolve lines while pointer credits were held");
    step(50);
    pointer_sink.hold = 1'b0;
    wait_drained(300, "lines after pointer credits were held");

    // Mask credits held
    wait_sinks_empty();
    mask_sink.hold = 1'b1;
    for (int number = 0; number < MASK_OUT_CREDITS; number++)
      add_line(stimulus.new_line(0, 50 + number, 1'b0, 0), 0);
    passing.delete();
    for (int number = 0; number < 4; number++) begin
      line = stimulus.new_line(1, 0, 1'b0, 0);
      add_line(line, 0);
      passing.push_back(line);
    end
    add_line(stimulus.new_line(0, 55, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 56, 1'b0, 0), 0);
    send_flush();
    wait_lines_done(passing, 150, "resolve lines while mask credits were held");
    step(50);
    mask_sink.hold = 1'b0;
    wait_drained(300, "lines after mask credits were held");

    // Color credits, resolve lines only
    wait_sinks_empty();
    color_sink.hold = 1'b1;
    for (int number = 0; number < COLOR_OUT_CREDITS + 4; number++)
      add_line(stimulus.new_line(1, 0, 1'b0, 0), 0);
    send_flush();
    step(120);
    color_sink.hold = 1'b0;
    wait_drained(300, "resolve lines after color credits were held");

    // Slow and bursty returns
    set_sinks(1, 12, 1'b1);
    random_lines(40, 10);
    send_flush();
    wait_drained(3000, "lines under slow credit returns");
    wait_fill_credits(200);
  endtask

  task automatic test_mask();
    tb_line line;
    partner_rate = 0;
    set_sinks(1, 2, 1'b0);
    add_packet(1, 1'b1, 0);
    send_flush();
    power_on();

    // One index, growing gaps
    add_line(stimulus.new_line(0, 5, 1'b1, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b1, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);
    for (int gap = 1; gap <= 9; gap++)
      add_line(stimulus.new_line(0, 5, gap % 3 == 0, 0), gap);

    // Other lines between
    add_line(stimulus.new_line(0, 6, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 7, 1'b1, 0), 0);
    add_line(stimulus.new_line(0, 6, 1'b0, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);
    add_line(stimulus.new_line(1, 5, 1'b1, 0), 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);
    add_packet(3, 1'b1, 0);
    add_line(stimulus.new_line(0, 5, 1'b0, 0), 0);

    // Entry restarted by clear
    line = stimulus.new_line(0, 9, 1'b1, 1);
    stimulus.set_counts(line, 0, 0, 4);
    add_line(line, 3);
    add_line(stimulus.new_line(0, 9, 1'b1, 1), 0);
    add_line(stimulus.new_line(0, 9, 1'b0, 1), 2);
    line = stimulus.new_line(0, 9, 1'b0, 1);
    stimulus.set_counts(line, 0, 0, 4);
    add_line(line, 0);
    line = stimulus.new_line(0, 9, 1'b0, 1);
    stimulus.set_counts(line, 40, 40, 3);
    add_line(line, 0);

    // Gaps inside lines
    for (int gap = 1; gap <= 3; gap++) begin
      line = stimulus.new_line(0, 12, 1'b0, 0);
      add_beat(line, 0, 0);
      add_beat(line, 1, 0);
      add_beat(line, 2, gap);
      add_beat(line, 3, 0);
      add_line(stimulus.new_line(0, 12, 1'b0, 0), 0);
      line = stimulus.new_line(0, 12, 1'b0, 0);
      add_beat(line, 0, gap);
      add_beat(line, 1, gap);
      add_beat(line, 2, 0);
      add_beat(line, 3, gap);
    end
    send_flush();
    wait_drained(2000, "mask index sequences");

    // Random reuse of two entries
    for (int number = 0; number < 40; number++) begin
      line = stimulus.new_line(stimulus.chance(15) ? 1 : 0, stimulus.random_range(3, 4), stimulus.chance(20), 0);
      for (int beat = 0; beat < BEATS_PER_LINE; beat++)
        add_beat(line, beat, beat == 0 ? stimulus.random_range(0, 3) : stimulus.chance(15) ? stimulus.random_range(1, 2) : 0);
    end
    send_flush();
    wait_drained(2000, "random reuse of two mask entries");

    // Largest code in each pixel position
    // Random lines nearly always hold a pixel at four fragments, which hides the largest-code logic. Here one pixel
    // holds the largest code and every other pixel less, first in the line and then in the stored entry.
    for (int code = 1; code < FRAGMENTS; code++)
      for (int pixel = 0; pixel < LINE_PIXELS; pixel++) begin
        int index;
        index = pixel + LINE_PIXELS * (code % 2);
        line = stimulus.new_line(0, index, 1'b1, 0);
        stimulus.limit_counts(line, code);
        stimulus.set_counts(line, pixel, pixel, code + 1);
        add_line(line, 0);
        line = stimulus.new_line(0, index, 1'b0, 0);
        stimulus.limit_counts(line, code);
        add_line(line, pixel % 2 == 0 ? 0 : 2);
      end
    send_flush();
    wait_drained(4000, "largest code in each pixel position");

    // Resolve lines between save lines
    // The resolve headers name the neighbouring entry or the same one with a clear, which no save line may pick up.
    for (int gap = 0; gap <= 6; gap++) begin
      add_line(stimulus.new_line(0, 20, 1'b1, 0), gap);
      add_line(stimulus.new_line(1, 21, gap % 2 == 0, 0), gap);
      add_line(stimulus.new_line(0, 20, 1'b0, 0), gap);
      add_line(stimulus.new_line(1, 20, 1'b1, 0), 0);
      add_line(stimulus.new_line(0, 21, 1'b0, 0), gap);
      add_line(stimulus.new_line(0, 20, 1'b0, 0), 0);
      add_line(stimulus.new_line(1, 21, 1'b1, 0), gap % 3);
      add_line(stimulus.new_line(0, 21, 1'b0, 0), 0);
    end
    send_flush();
    wait_drained(2000, "resolve lines between save lines");

    // Entries 5 and 7, then a core reset
    line = stimulus.new_line(0, 5, 1'b1, 0);
    stimulus.set_counts(line, 32, 63, 4);
    add_line(line, 0);
    add_line(stimulus.new_line(0, 7, 1'b1, 4), 0);
    send_flush();
    wait_drained(300, "entries before the reset");
    for (int number = 0; number < 6; number++)
      add_line(stimulus.new_line(0, 100 + number, 1'b0, 0), 0);
    send_flush();
    step(12);

    // Entry 5 reads as count 1
    line = stimulus.new_line(0, 5, 1'b0, 1);
    add_beat(line, 0, 0);
    add_beat(line, 1, 0);
    add_beat(line, 2, 3);
    add_beat(line, 3, 0);
    // Entry 7 back to back
    line = stimulus.new_line(0, 7, 1'b0, 1);
    stimulus.set_counts(line, 0, 31, 3);
    add_line(line, 2);
    add_line(stimulus.new_line(0, 7, 1'b0, 1), 0);
    add_line(stimulus.new_line(0, 7, 1'b0, 2), 0);
    send_planes_after_link();
    apply_core_reset(6);
    send_beats();
    wait_drained(1000, "mask entries after a core reset");
    wait_fill_credits(200);
  endtask

  task automatic test_core_reset();
    partner_rate = 0;
    partner_eager = 1'b1;
    partner_noisy = 1'b1;
    set_sinks(1, 1, 1'b0);

    // Reset with a full queue
    add_packet(3, 1'b1, 0);
    random_lines(60, 10);
    partner_planes = build_planes;
    build_planes.delete();
    power_on();
    while (partner_credits > 0 || partner_planes_started == 0)
      step();
    step(20);
    send_beats();
    while (accepted_lines.size() < 12)
      step();
    lead_line(3);
    random_lines(20, 15);
    send_planes_after_link();
    apply_core_reset(6);
    send_beats();
    check_restart(1'b1, 1'b1);
    wait_drained(2000, "flush after a core reset with a full queue");
    wait_fill_credits(200);

    // Reset inside a plane
    partner_eager = 1'b0;
    partner_noisy = 1'b0;
    partner_beat_limit = partner_beats_sent + 5 * BEATS_PER_LINE + 2;
    random_lines(10, 0);
    send_flush();
    while (partner_beats_sent < partner_beat_limit)
      step();
    step(4);
    lead_line(0);
    random_lines(12, 10);
    send_planes_after_link();
    apply_core_reset(8);
    partner_beat_limit = -1;
    send_beats();
    check_restart(1'b1, 1'b0);
    wait_drained(2000, "flush after a core reset with a plane half sent");
    wait_fill_credits(200);

    // Reset while idle
    step(10);
    lead_line(1);
    random_lines(8, 10);
    send_planes_after_link();
    apply_core_reset(5);
    send_beats();
    check_restart(1'b1, 1'b0);
    wait_drained(1000, "flush after an idle core reset");
    wait_fill_credits(200);
  endtask

  task automatic test_fabric_reset();
    tb_line held;
    tb_line watched [$];
    int     taken;
    partner_rate = 0;
    partner_eager = 1'b1;
    partner_noisy = 1'b1;
    set_sinks(1, 1, 1'b0);
    add_packet(2, 1'b1, 0);
    send_flush();
    power_on();

    // One fill beat in flight
    partner_beat_limit = 6 * BEATS_PER_LINE + 1;
    random_lines(6, 0);
    held = stimulus.new_line(2, 70, 1'b0, 0);
    add_line(held, 0);
    random_lines(3, 0);
    send_flush();
    wait_accepted(held, 300);
    while (partner_beats_sent < partner_beat_limit)
      step();
    step(6);
    lead_line(2);
    random_lines(16, 15);
    send_planes_after_link();
    apply_fabric_reset(6, 1'b1);
    partner_beat_limit = -1;
    restart_after_fabric_reset();
    watched = '{held};
    wait_lines_done(watched, 200, "the line waiting for its plane at the fabric reset");
    if (held.candidates != 1)
      fail("the line waiting at the fabric reset did not take zero pointers");
    check_restart(1'b0, 1'b1);
    wait_drained(2000, "flush after a fabric reset with one fill beat in flight");
    wait_fill_credits(200);

    // Credits held across the reset
    partner_eager = 1'b0;
    add_packet(0, 1'b0, 0);
    for (int number = 0; number < 30; number++)
      add_line(stimulus.new_line(0, stimulus.random_range(0, 127), stimulus.chance(25), 0), 0);
    send_flush();
    taken = accepted_lines.size();
    while (accepted_lines.size() < taken + 6)
      step();
    color_sink.hold = 1'b1;
    pointer_sink.hold = 1'b1;
    mask_sink.hold = 1'b1;
    step(20);
    if (color_sink.due.size() < 4 || pointer_sink.due.size() < 4 || mask_sink.due.size() < MASK_OUT_CREDITS)
      fail("testbench: too few credits held before the fabric reset");
    random_lines(16, 15);
    send_planes_after_link();
    wait_source_between_beats();
    assert_fabric_reset();
    step(7);
    fabric_rst_n = 1'b1;
    color_sink.hold = 1'b0;
    pointer_sink.hold = 1'b0;
    mask_sink.hold = 1'b0;
    wait_link_back();
    wait_drained(1000, "line in progress at the fabric reset");
    restart_after_fabric_reset();
    check_restart(1'b0, 1'b0);
    wait_drained(2000, "flush after a fabric reset in traffic");
    wait_fill_credits(200);

    // First beat waiting for a plane
    partner_plane_limit = partner_planes_started + 3;
    random_lines(3, 0);
    held = stimulus.new_line(2, 71, 1'b0, 0);
    add_line(held, 0);
    random_lines(2, 0);
    send_flush();
    wait_accepted(held, 300);
    step(10);
    lead_line(0);
    random_lines(10, 10);
    send_planes_after_link();
    apply_fabric_reset(6, 1'b1);
    partner_plane_limit = -1;
    restart_after_fabric_reset();
    watched = '{held};
    wait_lines_done(watched, 200, "the first beat waiting for its plane at the fabric reset");
    if (held.candidates != 1)
      fail("the line waiting at the fabric reset did not take zero pointers");
    check_restart(1'b0, 1'b0);
    wait_drained(2000, "flush after a fabric reset with a waiting line");
    wait_fill_credits(200);
  endtask

  task automatic test_both_resets();
    int taken;
    partner_rate = 0;
    partner_eager = 1'b1;
    partner_noisy = 1'b1;
    set_sinks(1, 3, 1'b0);
    add_packet(6, 1'b1, 0);
    random_lines(40, 10);
    send_flush();
    power_on();

    // Both together in traffic
    while (accepted_lines.size() < 15)
      step();
    lead_line(6);
    random_lines(20, 10);
    send_planes_after_link();
    wait_source_between_beats();
    fabric_rst_n = 1'b0;
    apply_core_reset(7);
    fabric_rst_n = 1'b1;
    ready_deadline = core_cycle + 24;
    send_beats();
    check_restart(1'b1, 1'b1);
    wait_drained(2000, "flush after both resets");
    wait_fill_credits(200);

    // Core reset inside a fabric reset
    random_lines(30, 10);
    send_flush();
    while (accepted_lines.size() < 50)
      step();
    lead_line(2);
    random_lines(20, 10);
    send_planes_after_link();
    wait_source_between_beats();
    assert_fabric_reset();
    step(3);
    apply_core_reset(5);
    step(4);
    fabric_rst_n = 1'b1;
    ready_deadline = core_cycle + 24;
    fabric_window = 1'b0;
    send_beats();
    check_restart(1'b1, 1'b1);
    wait_drained(2000, "flush after overlapping resets");
    wait_fill_credits(200);

    // Fabric reset falling in the last cycle of a core reset of the minimum length
    // Both resets are applied, so the first line after them pairs with the first plane sent after the link is
    // back, as at power-on.
    for (int offset = 0; offset < 10; offset++) begin
      random_lines(12, 10);
      send_flush();
      taken = accepted_lines.size();
      while (accepted_lines.size() < taken + 6)
        step();
      lead_line(4);
      random_lines(16, 10);
      send_planes_after_link();
      wait_source_between_beats();
      fork
        begin
          #((4.0 * core_period_ns - 0.05 - 0.075 * offset) * 1ns);
          fabric_rst_n = 1'b0;
        end
      join_none
      apply_core_reset(4);
      step(4);
      fabric_rst_n = 1'b1;
      ready_deadline = core_cycle + 24;
      send_beats();
      check_restart(1'b1, 1'b1);
      wait_drained(2000, "flush after a fabric reset in the last cycle of a core reset");
      wait_fill_credits(200);
    end
  endtask

  task automatic test_random_resets();
    int kind;
    int taken;
    partner_rate = 2;
    partner_idle_percent = stimulus.random_range(0, 30);
    partner_noisy = 1'b1;
    set_sinks(1, stimulus.random_range(1, 6), 1'b0);
    random_lines(30, 15);
    send_flush();
    power_on();
    for (int round = 0; round < 6; round++) begin
      taken = accepted_lines.size();
      while (accepted_lines.size() < taken + stimulus.random_range(3, 20) && !drained())
        step();
      step(stimulus.random_range(0, 5));
      partner_eager = stimulus.chance(50);
      kind = stimulus.random_range(0, 2);
      lead_line(stimulus.random_range(0, 7));
      random_lines(stimulus.random_range(10, 30), 15);
      send_planes_after_link();
      note($sformatf("round %0d: %s", round, kind == 0 ? "core reset" : kind == 1 ? "fabric reset" : "both resets"));
      if (kind == 1) begin
        apply_fabric_reset(stimulus.random_range(5, 9), 1'b1);
        restart_after_fabric_reset();
      end else begin
        wait_source_between_beats();
        if (kind == 2)
          fabric_rst_n = 1'b0;
        apply_core_reset(stimulus.random_range(5, 9));
        fabric_rst_n = 1'b1;
        ready_deadline = core_cycle + 24;
        send_beats();
      end
      check_restart(kind != 1, partner_eager);
    end
    wait_drained(4000, "random traffic after resets");
    wait_fill_credits(200);
  endtask

  // The specification's save example, pointers 3 3 1 1 3 3 3 1 from sample 0 on
  function automatic void check_model_example();
    logic [PIXEL_BITS-1:0]         fragments;
    logic [PIXEL_POINTER_BITS-1:0] pointers;
    logic [PIXEL_BITS-1:0]         compacted;
    logic [PIXEL_POINTER_BITS-1:0] renumbered;
    logic [1:0]                    count;
    fragments = {32'h4444_4444, 32'h3333_3333, 32'h2222_2222, 32'h1111_1111};
    pointers = {2'd1, 2'd3, 2'd3, 2'd3, 2'd1, 2'd1, 2'd3, 2'd3};
    pixel_model::save(fragments, pointers, compacted, renumbered, count);
    if (compacted !== {64'd0, 32'h4444_4444, 32'h2222_2222} || renumbered !== {2'd0, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd1, 2'd1}
        || count !== 2'd1)
      fail("reference model disagrees with the save example of the specification");
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    stimulus.reseed(seed);
    $display("test %s, seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", test_name, seed, core_period_ns,
             fabric_period_ns);
    check_model_example();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "config": test_config();
      "order": test_order();
      "credits": test_credits();
      "mask": test_mask();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "random_resets": test_random_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(20);
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d lines taken, %0d core cycles", accepted_lines.size(), core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
