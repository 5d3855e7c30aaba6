source [file dirname [info script]]/../pins.tcl

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set margin $::env(CORE_MARGIN_Y)
set pitch $::env(SLICE_PITCH)
set slice_height $::env(SLICE_HEIGHT)

# WEST: SLICE QUARTERS
# Quarter k faces slice k, which stands 3 - k pitches above the south end of the strip, and takes
# the slots of that slice's east edge. Slice 0 alone sends the beat control.
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set base [expr {(3 - $quarter) * $pitch}]
  set data [lrange [bus_bits slice_data 2048] [expr {512 * $quarter}] [expr {512 * $quarter + 511}]]
  set pointer [lrange [bus_bits slice_pointer 256] [expr {64 * $quarter}] [expr {64 * $quarter + 63}]]
  set count [lrange [bus_bits slice_count 32] [expr {8 * $quarter}] [expr {8 * $quarter + 7}]]
  set control [lrepeat 3 ""]
  if {$quarter == 0} {
    set control [lreplace $control 0 2 slice_valid {*}[bus_bits slice_beat 2]]
  }
  place_edge_pins [slice_output_order $data $pointer $count $control] west {M4 M6} \
    [expr {$base + $margin}] [expr {$base + $slice_height - $margin}]
}

# WEST: MIDDLE CHANNEL
# The tag, the clock and the scan inputs come through the channel between slices 1 and 2.
set channel_top [expr {2 * $pitch}]
set channel_bottom [expr {$pitch + $slice_height}]
set middle [list core_clk core_reset scan_en {*}[bus_bits scan_in 5] tag_valid {*}[bus_bits tag_addr 32] \
  {*}[bus_bits tag_rt 3] {*}[bus_bits tag_mask_index 7] tag_mask_clear tag_resolved]
place_edge_pins $middle west {M4 M6} $channel_bottom $channel_top

# EAST: OUTPUT STREAMS
place_edge_pins [writeback_output_order [bus_bits scan_out 5]] east {M4 M6} $margin [expr {$height - $margin}] \
  [mask_ram_keepout 0]
