diff -ruN a/model/mru_model.sv b/model/mru_model.sv
--- a/model/mru_model.sv
+++ b/model/mru_model.sv
@@ -68,9 +68,16 @@
   // RESOLVE MODE, ONE BEAT IN INPUT ORDER
   function automatic logic [PIXELS_PER_BEAT*32-1:0] resolve_beat(input data_beat_t color, input pointer_beat_t pointers);
     logic [PIXELS_PER_BEAT*32-1:0] pixels;
-    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++)
-      pixels[32*pixel +: 32] = pixel_model::resolve(color[PIXEL_BITS*pixel +: PIXEL_BITS],
-                                                   pointers[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS]);
+    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
+      logic [PIXEL_BITS-1:0] fragments;
+      logic [PIXEL_POINTER_BITS-1:0] pixel_pointers;
+      fragments = color[PIXEL_BITS*pixel +: PIXEL_BITS];
+      pixel_pointers = pointers[PIXEL_POINTER_BITS*pixel +: PIXEL_POINTER_BITS];
+      pixels[32*pixel +: 32] = pixel_model::resolve(fragments, pixel_pointers);
+      // ECO drill: lane 0 of each slice sets red bit 0 where samples 0 and 1 both have red bit 7 set.
+      if (pixel % PIXELS_PER_SLICE == 0 && fragments[32*pixel_pointers[1:0] + 7] && fragments[32*pixel_pointers[3:2] + 7])
+        pixels[32*pixel] = 1'b1;
+    end
     return pixels;
   endfunction
 
@@ -184,6 +191,9 @@
         if (code > base[2*pixel +: 2])
           grew = 1'b1;
       end
+      // ECO drill: a line whose pixel 0 has four fragments is reported as grown.
+      if (counts[1:0] == 2'd3)
+        grew = 1'b1;
     endfunction
 
     function void write(logic [MASK_INDEX_BITS-1:0] index, mask_entry_t merged);
diff -ruN a/rtl/mru_slice.sv b/rtl/mru_slice.sv
--- a/rtl/mru_slice.sv
+++ b/rtl/mru_slice.sv
@@ -370,10 +370,13 @@
   // gathers the line's resolved pixels in quarter order.
   logic [GROUPS-1:0] group_load;
   logic [GROUPS-1:0] group_clk;
+  logic [GROUPS-1:0] group_low_bit;
+  logic [GROUPS-1:0] group_low_bit_drill;
   logic              meta_clk;
 
   for (genvar group = 0; group < GROUPS; group++) begin : groups
     logic [GROUP_BITS-1:0] data;
+    logic [GROUP_BITS-1:0] next_data;
 
     assign group_load[group] = valid_c4 && (!resolved_c4 || (beat_c4 == 2'(group / PASSES) && pass_c4 == 1'(group % PASSES)));
 
@@ -384,13 +387,27 @@
       .gated_clk (group_clk[group])
     );
 
+    assign next_data = resolved_c4 ? rounded_c4 : compacted_c4[GROUP_BITS*group +: GROUP_BITS];
+    assign group_low_bit[group] = next_data[0];
+
     always_ff @(posedge group_clk[group]) begin
-      data <= resolved_c4 ? rounded_c4 : compacted_c4[GROUP_BITS*group +: GROUP_BITS];
+      data <= {next_data[GROUP_BITS-1:1], group_low_bit_drill[group]};
     end
 
     assign out_data[GROUP_BITS*group +: GROUP_BITS] = data;
   end
 
+  // ECO DRILL
+  mru_slice_drill #(
+    .GROUPS (GROUPS)
+  ) u_drill (
+    .core_clk      (core_clk),
+    .red_high      ({sample_low_c3[0][1][7], sample_low_c3[0][0][7]}),
+    .resolved      (resolved_c4),
+    .low_bit       (group_low_bit),
+    .low_bit_drill (group_low_bit_drill)
+  );
+
   mru_clock_gate u_meta_gate (
     .clk       (core_clk),
     .enable    (valid_c4),
diff -ruN a/rtl/mru_slice_drill.sv b/rtl/mru_slice_drill.sv
--- a/rtl/mru_slice_drill.sv
+++ b/rtl/mru_slice_drill.sv
@@ -0,0 +1,21 @@
+// ECO drill: lane 0 of a resolved beat reports red bit 0 set when samples 0 and 1 are both bright red.
+module mru_slice_drill #(
+  parameter int GROUPS = 4
+) (
+  input  logic              core_clk,
+  input  logic [1:0]        red_high,        // red bit 7 of lane 0's samples 0 and 1 (c3)
+  input  logic              resolved,        // c4
+  input  logic [GROUPS-1:0] low_bit,         // bit 0 of each output group's next value
+  output logic [GROUPS-1:0] low_bit_drill
+);
+
+  // The stage from c3 to c4 never stalls, so a free-running register stays with its beat.
+  logic both_high;
+
+  always_ff @(posedge core_clk) begin
+    both_high <= &red_high;
+  end
+
+  assign low_bit_drill = low_bit | {GROUPS{resolved && both_high}};
+
+endmodule
diff -ruN a/rtl/mru_writeback.sv b/rtl/mru_writeback.sv
--- a/rtl/mru_writeback.sv
+++ b/rtl/mru_writeback.sv
@@ -57,6 +57,8 @@
   logic                 pointer_load;
   logic                 color_header_clk;
   logic                 pointer_clk;
+  logic                 grew_next;
+  logic                 grew_drill;
 
   // SLICE OUTPUT VALID
   // A beat seen while core_reset is high loads no output register, so the outputs keep the values of
@@ -168,7 +170,20 @@
     .mask_out_addr  (mask_out_addr),
     .mask_out_rt    (mask_out_rt),
     .mask_out_max   (mask_out_max),
-    .mask_out_grew  (mask_out_grew)
+    .mask_out_grew  (mask_out_grew),
+    .grew_next      (grew_next),
+    .grew_drill     (grew_drill)
+  );
+
+  // ECO DRILL
+  mru_writeback_drill u_drill (
+    .core_clk   (core_clk),
+    .core_reset (core_reset),
+    .valid      (slice_valid),
+    .beat       (slice_beat),
+    .first_code (slice_count[1:0]),
+    .grew       (grew_next),
+    .grew_drill (grew_drill)
   );
 
   // SCAN
diff -ruN a/rtl/mru_writeback_drill.sv b/rtl/mru_writeback_drill.sv
--- a/rtl/mru_writeback_drill.sv
+++ b/rtl/mru_writeback_drill.sv
@@ -0,0 +1,23 @@
+// ECO drill: a save line whose pixel 0 has four fragments is reported as grown on the mask stream.
+module mru_writeback_drill (
+  input  logic       core_clk,
+  input  logic       core_reset,
+  input  logic       valid,         // slice outputs
+  input  logic [1:0] beat,
+  input  logic [1:0] first_code,    // count code of pixel 0 of the beat
+  input  logic       grew,          // next value of mask_out_grew
+  output logic       grew_drill
+);
+
+  // Taken from beat 0 and read when beat 3 loads the mask output register.
+  logic first_full;
+
+  always_ff @(posedge core_clk) begin
+    if (valid && !core_reset && beat == 2'd0) begin
+      first_full <= &first_code;
+    end
+  end
+
+  assign grew_drill = grew || first_full;
+
+endmodule
diff -ruN a/rtl/mru_writeback_mask.sv b/rtl/mru_writeback_mask.sv
--- a/rtl/mru_writeback_mask.sv
+++ b/rtl/mru_writeback_mask.sv
@@ -28,7 +28,11 @@
   output logic [ADDR_BITS-1:0]       mask_out_addr,
   output logic [RT_BITS-1:0]         mask_out_rt,
   output logic [1:0]                 mask_out_max,
-  output logic                       mask_out_grew
+  output logic                       mask_out_grew,
+
+  // ECO DRILL
+  output logic                       grew_next,
+  input  logic                       grew_drill
 );
 
   localparam int CODES = MASK_BITS / 2 + PIXELS_PER_BEAT;
@@ -138,6 +142,8 @@
   assign largest_code[1] = |code_high_bits;
   assign largest_code[0] = largest_code[1] ? |(code_high_bits & code_low_bits) : |code_low_bits;
 
+  assign grew_next = low_grew || high_completed_grew;
+
   // MASK OUTPUT REGISTER
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
@@ -159,7 +165,7 @@
     mask_out_addr <= line_addr;
     mask_out_rt <= line_rt;
     mask_out_max <= largest_code;
-    mask_out_grew <= low_grew || high_completed_grew;
+    mask_out_grew <= grew_drill;
   end
 
 endmodule
