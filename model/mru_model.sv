// Untimed reference model of the resolve unit, one line at a time.
package mru_model;
  import mru_pkg::*;

  typedef logic [DATA_BITS-1:0] data_beat_t;
  typedef logic [POINTER_BITS-1:0] pointer_beat_t;
  typedef logic [MASK_BITS-1:0] mask_entry_t;
  typedef logic [PIXELS_PER_BEAT*2-1:0] beat_counts_t;

  localparam int ENTRIES = 1 << MASK_INDEX_BITS;
  localparam int LINE_PIXELS = PIXELS_PER_BEAT * BEATS_PER_LINE;
  localparam int PIXEL_BITS = FRAGMENTS * 32;
  localparam int PIXEL_POINTER_BITS = SAMPLES * 2;

  // ONE PIXEL
  class pixel_model;
    static function void save(input logic [PIXEL_BITS-1:0] fragments, input logic [PIXEL_POINTER_BITS-1:0] pointers,
                              output logic [PIXEL_BITS-1:0] compacted, output logic [PIXEL_POINTER_BITS-1:0] renumbered,
                              output logic [1:0] count);
      logic [FRAGMENTS-1:0] used;
      int slot [FRAGMENTS];
      int next;
      used = '0;
      for (int sample = 0; sample < SAMPLES; sample++)
        used[pointers[2*sample +: 2]] = 1'b1;
      compacted = '0;
      next = 0;
      for (int fragment = 0; fragment < FRAGMENTS; fragment++) begin
        slot[fragment] = next;
        if (used[fragment]) begin
          compacted[32*next +: 32] = fragments[32*fragment +: 32];
          next++;
        end
      end
      for (int sample = 0; sample < SAMPLES; sample++)
        renumbered[2*sample +: 2] = 2'(slot[pointers[2*sample +: 2]]);
      count = 2'(next - 1);
    endfunction

    static function logic [31:0] resolve(input logic [PIXEL_BITS-1:0] fragments, input logic [PIXEL_POINTER_BITS-1:0] pointers);
      logic [31:0] pixel;
      for (int channel = 0; channel < 4; channel++) begin
        int sum;
        sum = 4;
        for (int sample = 0; sample < SAMPLES; sample++)
          sum += int'(fragments[32*pointers[2*sample +: 2] + 8*channel +: 8]);
        pixel[8*channel +: 8] = 8'(sum >> 3);
      end
      return pixel;
    endfunction
  endclass

  // SAVE MODE, ONE BEAT
  function automatic void save_beat(input data_beat_t color, input pointer_beat_t pointers, output data_beat_t compacted,
                                    output pointer_beat_t renumbered, output beat_counts_t counts);
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      logic [PIXEL_BITS-1:0] fragments;
      logic [PIXEL_POINTER_BITS-1:0] new_pointers;
      logic [1:0] count;
      pixel_model::save(color[PIXEL_BITS*pixel +: PIXEL_BITS], pointers[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS],
                        fragments, new_pointers, count);
      compacted[PIXEL_BITS*pixel +: PIXEL_BITS] = fragments;
      renumbered[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS] = new_pointers;
      counts[2*pixel +: 2] = count;
    end
  endfunction

  // RESOLVE MODE, ONE BEAT IN INPUT ORDER
  function automatic logic [PIXELS_PER_BEAT*32-1:0] resolve_beat(input data_beat_t color, input pointer_beat_t pointers);
    logic [PIXELS_PER_BEAT*32-1:0] pixels;
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++)
      pixels[32*pixel +: 32] = pixel_model::resolve(color[PIXEL_BITS*pixel +: PIXEL_BITS],
                                                   pointers[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS]);
    return pixels;
  endfunction

  // RESOLVED LINE IN SLICE ORDER
  function automatic data_beat_t tile_line(input logic [PIXELS_PER_BEAT*32-1:0] pixels [BEATS_PER_LINE]);
    data_beat_t line;
    for (int beat = 0; beat < BEATS_PER_LINE; beat++)
      for (int slice = 0; slice < SLICES; slice++)
        for (int lane = 0; lane < PIXELS_PER_SLICE; lane++)
          line[SLICE_DATA_BITS*slice + 128*beat + 32*lane +: 32] = pixels[beat][32*(PIXELS_PER_SLICE*slice + lane) +: 32];
    return line;
  endfunction

  // EXPECTED OUTPUT OF ONE LINE
  class line_result;
    data_beat_t    color [BEATS_PER_LINE];    // resolve: color[0] holds the whole line
    pointer_beat_t pointers [BEATS_PER_LINE];
    mask_entry_t   counts;                    // the line's own count codes, pixel p at [2p +: 2]
  endclass

  // INPUT LINE
  class line_record;
    string                      name;
    logic [ADDR_BITS-1:0]       addr;
    logic [RT_BITS-1:0]         rt;
    logic [MASK_INDEX_BITS-1:0] mask_index;
    bit                         mask_clear;
    data_beat_t                 color [BEATS_PER_LINE];
    pointer_beat_t              plane [BEATS_PER_LINE];

    // Beats before real_beats use the plane and later ones zero pointers, as after a fabric reset.
    function line_result expect_line(bit resolve, int real_beats);
      line_result result;
      logic [PIXELS_PER_BEAT*32-1:0] resolved [BEATS_PER_LINE];
      result = new();
      result.counts = '0;
      for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
        pointer_beat_t pointers;
        data_beat_t compacted;
        pointer_beat_t renumbered;
        beat_counts_t counts;
        pointers = beat < real_beats ? plane[beat] : '0;
        save_beat(color[beat], pointers, compacted, renumbered, counts);
        resolved[beat] = resolve_beat(color[beat], pointers);
        result.color[beat] = resolve ? '0 : compacted;
        result.pointers[beat] = resolve ? '0 : renumbered;
        if (!resolve)
          result.counts[2*PIXELS_PER_BEAT*beat +: 2*PIXELS_PER_BEAT] = counts;
      end
      if (resolve)
        result.color[0] = tile_line(resolved);
      return result;
    endfunction
  endclass

  // MODE AND MASK TABLES
  class unit_state;
    bit          resolve_mode [RENDER_TARGETS];
    mask_entry_t entry [ENTRIES];
    bit          low_valid [ENTRIES];            // pixels 0 to 31
    bit          high_valid [ENTRIES];           // pixels 32 to 63

    function new();
      core_reset();
      for (int index = 0; index < ENTRIES; index++)
        entry[index] = '0;
    endfunction

    function void core_reset();
      for (int target = 0; target < RENDER_TARGETS; target++)
        resolve_mode[target] = 1'b0;
      for (int index = 0; index < ENTRIES; index++) begin
        low_valid[index] = 1'b0;
        high_valid[index] = 1'b0;
      end
    endfunction

    function void configure(logic [RT_BITS-1:0] rt, bit resolve);
      resolve_mode[rt] = resolve;
    endfunction

    function bit mode(logic [RT_BITS-1:0] rt);
      return resolve_mode[rt];
    endfunction

    // Invalid halves read as code 0, and a clear makes the whole baseline code 0.
    function mask_entry_t baseline(logic [MASK_INDEX_BITS-1:0] index, bit clear);
      mask_entry_t base;
      base = entry[index];
      if (!low_valid[index])
        base[MASK_BITS/2-1:0] = '0;
      if (!high_valid[index])
        base[MASK_BITS-1:MASK_BITS/2] = '0;
      if (clear)
        base = '0;
      return base;
    endfunction

    function void merge(logic [MASK_INDEX_BITS-1:0] index, bit clear, mask_entry_t counts, output mask_entry_t merged,
                        output logic [1:0] largest, output bit grew);
      mask_entry_t base;
      base = baseline(index, clear);
      largest = 2'd0;
      grew = 1'b0;
      for (int pixel = 0; pixel < LINE_PIXELS; pixel++) begin
        logic [1:0] code;
        code = counts[2*pixel +: 2] > base[2*pixel +: 2] ? counts[2*pixel +: 2] : base[2*pixel +: 2];
        merged[2*pixel +: 2] = code;
        if (code > largest)
          largest = code;
        if (code > base[2*pixel +: 2])
          grew = 1'b1;
      end
    endfunction

    function void write(logic [MASK_INDEX_BITS-1:0] index, mask_entry_t merged);
      entry[index] = merged;
      low_valid[index] = 1'b1;
      high_valid[index] = 1'b1;
    endfunction
  endclass

endpackage
