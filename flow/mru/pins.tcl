source [file dirname [info script]]/../pins.tcl

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set margin $::env(CORE_MARGIN_Y)
set pitch $::env(SLICE_PITCH)
set slice_height $::env(SLICE_HEIGHT)
set stack_bottom $::env(TOP_STACK_Y)

# WEST: COLOR DATA AND SLICE SCAN
# Each quarter takes the slots of its slice's west edge, so the wires through the input buffers run
# straight, and so do the slice's scan ports. Slice k stands 3 - k pitches above the south end of
# the stack.
for {set slice 0} {$slice < 4} {incr slice} {
  set base [expr {$stack_bottom + (3 - $slice) * $pitch}]
  set data [lrange [bus_bits color_in_data 2048] [expr {512 * $slice}] [expr {512 * $slice + 511}]]
  set control {}
  foreach port [slice_control_ports] {
    if {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $port -> bus bit]} {
      lappend control "$bus\[[expr {7 * $slice + $bit}]\]"
    } else {
      lappend control ""
    }
  }
  set names [slice_input_order $data $control]
  place_edge_pins $names west {M4 M6} [expr {$base + $margin}] [expr {$base + $slice_height - $margin}]
}

# WEST: FILL LINK
# Each slice's quarter of the fill data enters in the channel above that slice, whose north edge
# takes the fill port. The link's control goes with slice 0's quarter.
for {set slice 0} {$slice < 4} {incr slice} {
  set bottom [expr {$stack_bottom + (3 - $slice) * $pitch + $slice_height}]
  set top [expr {$slice == 0 ? $height - $margin : $bottom + $pitch - $slice_height}]
  set names [lrange [bus_bits pointer_fill_data 256] [expr {64 * $slice}] [expr {64 * $slice + 63}]]
  if {$slice == 0} {
    lappend names fabric_clk fabric_rst_n pointer_fill_valid pointer_fill_link_up pointer_fill_credit
  }
  place_edge_pins $names west {M4 M6} $bottom $top
}

# WEST: MIDDLE CHANNEL
# The clock, the reset and the line header enter between slices 1 and 2, the ingress's row, and so
# do scan_en, the writeback's scan inputs and the top's own chains, which are then at most half the
# stack from their loads. The output credits enter here too: from the east edge they could reach
# the credit counters only round the end of the writeback, which blocks M1 to M6 over its height.
set middle [list core_clk core_rst_n color_in_valid color_in_ready color_in_config \
  color_out_credit pointer_out_credit mask_out_credit \
  {*}[bus_bits color_in_rt 3] {*}[bus_bits color_in_addr 32] {*}[bus_bits color_in_mask_index 7] \
  color_in_mask_clear scan_en {*}[lrange [bus_bits scan_in 35] 28 34] {*}[lrange [bus_bits scan_out 35] 33 34]]
place_edge_pins $middle west {M4 M6} [expr {$stack_bottom + $pitch + $slice_height}] \
  [expr {$stack_bottom + 2 * $pitch}]

# EAST: OUTPUT STREAMS
# These take the slots of the writeback's east edge.
set writeback_scan [lrange [bus_bits scan_out 35] 28 32]
place_edge_pins [writeback_output_order $writeback_scan] east {M4 M6} \
  [expr {$stack_bottom + $margin}] [expr {$stack_bottom + $::env(WRITEBACK_HEIGHT) - $margin}] \
  [mask_ram_keepout $stack_bottom]

