source [file dirname [info script]]/../pins.tcl

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set margin $::env(CORE_MARGIN_Y)

# WEST: DATA QUARTER, BEAT CONTROL AND SCAN
# Each pixel's 128 bits stay together, level with its output bits on the east edge. The scan outputs
# leave west beside the scan inputs, where the top's scan ports for this slice stand.
set west [slice_input_order [bus_bits in_data 512] [slice_control_ports]]
place_edge_pins $west west {M4 M6} $margin [expr {$height - $margin}]

# EAST: OUTPUT REGISTER
set east [slice_output_order [bus_bits out_data 512] [bus_bits out_pointer 64] [bus_bits out_count 8] \
  [list out_valid {*}[bus_bits out_beat 2]]]
place_edge_pins $east east {M4 M6} $margin [expr {$height - $margin}]

# NORTH: FILL PORT
# The fill port enters from the channel above, just west of the RAM's pins.
set fill [list fabric_clk fabric_reset fill_write {*}[bus_bits fill_address 7] {*}[bus_bits fill_data 64]]
set fill_east [expr {$::env(SLICE_RAM_X) - $::env(RAM_HALO)}]
place_edge_pins $fill north {M5} [expr {$fill_east - 0.1 * [llength $fill]}] $fill_east
