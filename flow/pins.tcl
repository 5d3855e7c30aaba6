# Pins go on every second track of each layer, counted from the layer's own grid origin, so that two
# blocks whose origins differ by a multiple of 0.384 um use the same slots and their wires run straight.
proc pin_slots {layer_names axis low high {keepouts {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set slots {}
  foreach layer_name $layer_names {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$axis eq "y"} {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set step [lindex [$grid getGridPatternY 0] 2]
    } else {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set step [lindex [$grid getGridPatternX 0] 2]
    }
    set first [expr {int(ceil(([ord::microns_to_dbu $low] - $origin) / double(2 * $step)))}]
    for {set index $first} {1} {incr index} {
      set position [expr {$origin + 2 * $index * $step}]
      if {$position > [ord::microns_to_dbu $high]} {
        break
      }
      set kept 1
      foreach {keepout_layer keepout_low keepout_high} $keepouts {
        if {$keepout_layer eq $layer_name && $position >= [ord::microns_to_dbu $keepout_low]
            && $position <= [ord::microns_to_dbu $keepout_high]} {
          set kept 0
        }
      }
      if {$kept} {
        lappend slots [list $position $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Spreads the ports evenly over the slots of one edge, in the order given. An empty name keeps its
# slot free, so that edges which face each other stay in step. Keep-outs are {layer low high}
# triples, whose slots are left out.
proc place_edge_pins {port_names edge layer_names low high {keepouts {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set slots [pin_slots $layer_names $axis $low $high $keepouts]
  set count [llength $port_names]
  if {$count > [llength $slots]} {
    utl::error FLW 901 "$count pins do not fit $edge between $low and $high um ([llength $slots] slots)"
  }
  set stride [expr {double([llength $slots]) / $count}]
  set index 0
  foreach port_name $port_names {
    if {$port_name eq ""} {
      incr index
      continue
    }
    lassign [lindex $slots [expr {int($index * $stride)}]] position layer_name
    set along [ord::dbu_to_microns $position]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $port_name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Bits of a bus, lowest first.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# East edge of a slice and the matching quarter of the writeback's west edge, by pixel, with the
# beat control in the middle.
proc slice_output_order {data pointer count control} {
  set names {}
  for {set pixel 0} {$pixel < 4} {incr pixel} {
    if {$pixel == 2} {
      lappend names {*}$control
    }
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend names [lindex $data [expr {128 * $pixel + $bit}]]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend names [lindex $pointer [expr {16 * $pixel + $bit}]]
    }
    for {set bit 0} {$bit < 2} {incr bit} {
      lappend names [lindex $count [expr {2 * $pixel + $bit}]]
    }
  }
  return $names
}

# West edge of a slice and the matching stretch of the top's west edge, by pixel, with the beat
# control in the middle.
proc slice_input_order {data control} {
  set names {}
  for {set pixel 0} {$pixel < 4} {incr pixel} {
    if {$pixel == 2} {
      lappend names {*}$control
    }
    lappend names {*}[lrange $data [expr {128 * $pixel}] [expr {128 * $pixel + 127}]]
  }
  return $names
}

proc slice_control_ports {} {
  return [list core_clk core_reset hold_load start {*}[bus_bits start_beat 2] start_resolved \
    {*}[bus_bits start_slot 5] start_zero_pointers scan_en {*}[bus_bits scan_in 7] {*}[bus_bits scan_out 7]]
}

# East edge of the writeback and the matching stretch of the top's east edge: color and pointer
# quarters from south to north, with the line headers, the mask stream and the scan outputs at
# mid-height, beside the mask RAMs.
proc writeback_output_order {scan_outputs} {
  set headers [list color_out_valid {*}[bus_bits color_out_addr 32] {*}[bus_bits color_out_rt 3] \
    {*}[bus_bits color_out_beat 2] color_out_resolved pointer_out_valid {*}[bus_bits pointer_out_addr 32] \
    {*}[bus_bits pointer_out_rt 3] {*}[bus_bits pointer_out_beat 2] {*}[writeback_mask_order] {*}$scan_outputs]
  set names {}
  for {set quarter 3} {$quarter >= 0} {incr quarter -1} {
    if {$quarter == 1} {
      lappend names {*}$headers
    }
    lappend names {*}[lrange [bus_bits color_out_data 2048] [expr {512 * $quarter}] [expr {512 * $quarter + 511}]]
    lappend names {*}[lrange [bus_bits pointer_out_data 256] [expr {64 * $quarter}] [expr {64 * $quarter + 63}]]
  }
  return $names
}

proc writeback_mask_order {} {
  return [list mask_out_valid {*}[bus_bits mask_out_data 128] {*}[bus_bits mask_out_addr 32] \
    {*}[bus_bits mask_out_rt 3] {*}[bus_bits mask_out_max 2] mask_out_grew]
}

# The mask RAMs block M1 to M4 against the writeback's east edge, so that stretch of the edge takes
# pins on M6 only, in the writeback and, to keep the slots in step, at the top. Returns the
# keep-out for an edge whose writeback starts at the given offset.
proc mask_ram_keepout {offset} {
  set low [expr {$offset + $::env(WRITEBACK_RAM_Y) - $::env(RAM_HALO)}]
  set high [expr {$offset + $::env(WRITEBACK_RAM_Y) + $::env(WRITEBACK_RAM_SPAN) + $::env(RAM_HALO)}]
  return [list M4 $low $high]
}
