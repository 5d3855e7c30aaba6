// Save compaction of one pixel, with used fragments packed low and pointers renumbered.
module mru_slice_compact
  import mru_pkg::*;
(
  input  logic [FRAGMENTS-1:0][31:0] fragment,
  input  logic [SAMPLES-1:0][1:0]    pointer,
  input  logic [FRAGMENTS-1:0]       used,
  output logic [FRAGMENTS-1:0][31:0] compacted,
  output logic [SAMPLES-1:0][1:0]    renumbered,
  output logic [1:0]                 count        // used fragments minus one
);

  logic [FRAGMENTS-1:0][1:0] slot;                // packed position of each fragment
  logic [1:0]                used_count;          // modulo 4

  // SLOTS AND COUNT
  always_comb begin
    used_count = 2'd0;
    for (int f = 0; f < FRAGMENTS; f++) begin
      slot[f] = used_count;
      used_count = used_count + 2'(used[f]);
    end
  end

  // Every pixel uses at least one fragment, so four used fragments wrap to a count of 3.
  assign count = used_count - 2'd1;

  // RENUMBERED POINTERS
  for (genvar s = 0; s < SAMPLES; s++) begin : pointers
    assign renumbered[s] = slot[pointer[s]];
  end

  // PACKING
  // Fragment f can only move down, so slot k looks at fragments k and above.
  for (genvar k = 0; k < FRAGMENTS; k++) begin : packing
    always_comb begin
      compacted[k] = '0;
      for (int f = k; f < FRAGMENTS; f++)
        compacted[k] = compacted[k] | ({32{used[f] && slot[f] == 2'(k)}} & fragment[f]);
    end
  end

endmodule
