// Sample select, in which every sample word takes one fragment of its pixel through its pointer.
module mru_slice_select
  import mru_pkg::*;
(
  input  logic [PIXELS_PER_SLICE-1:0][FRAGMENTS-1:0][31:0] fragment,
  input  logic [RESOLVE_LANES-1:0][SAMPLES-1:0][1:0]       pointer,   // pixels of this pass
  input  logic                                             resolved,
  input  logic                                             pass,
  output logic [RESOLVE_LANES-1:0][SAMPLES-1:0][31:0]      sample
);

  localparam int PASSES = PIXELS_PER_SLICE / RESOLVE_LANES;

  // In save mode the sample words carry each pixel's fragments in index order, so compaction
  // reuses the resolve registers and the pointer stays off this path.
  for (genvar lane = 0; lane < RESOLVE_LANES; lane++) begin : lanes
    for (genvar s = 0; s < SAMPLES; s++) begin : samples
      if (PASSES == 2) begin : two_passes
        logic [2:0] choice;   // {pass, fragment}

        assign choice = resolved ? {pass, pointer[lane][s]} : 3'(s);
        assign sample[lane][s] = fragment[lane + RESOLVE_LANES * choice[2]][choice[1:0]];
      end else if (s < FRAGMENTS) begin : shared_with_save
        logic [1:0] choice;

        assign choice = resolved ? pointer[lane][s] : 2'(s);
        assign sample[lane][s] = fragment[lane][choice];
      end else begin : resolve_only
        assign sample[lane][s] = fragment[lane][pointer[lane][s]];
      end
    end
  end

endmodule
