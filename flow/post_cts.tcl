# CLOCK ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at the driver of a net, 0 at a port.
proc clock_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

# The nets of a clock tree that no clock gate drives: the root and every net below it through buffers.
proc ungated_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# RAM CLOCK PINS
# Each RAM clock pin goes back on its tree at an ungated net that is at least RAM_CLOCK_LEAD ps ahead
# of the mean clock of the registers that the RAM exchanges data with on that clock: the latest such
# net, and of those within 10 ps of it the nearest. The lead pays part of the RAM's 50 ps of input
# hold, and costs setup only on the short paths from registers into the RAM. A net behind a clock gate
# never qualifies, because the RAM runs ungated.
set lead $::env(RAM_CLOCK_LEAD)
foreach entry $::ram_clock_pins {
  lassign $entry iterm root
  set ram [$iterm getInst]
  set clock_pin [get_pins [$ram getName]/[[$iterm getMTerm] getName]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [$ram getName]]] {
    if {[llength [get_timing_edges -from $clock_pin -to $pin]] > 0} {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }

  set register_clocks {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend register_clocks $pin
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend register_clocks {*}[get_pins -of_objects [get_property $pin instance] -filter "is_register_clock"]
      }
    }
  }
  set arrivals [lmap pin $register_clocks {get_property $pin arrival_max_rise}]
  set latest [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead : 0.0}]

  lassign [$iterm getAvgXY] found x y
  set target $root
  set best_arrival 0.0
  set best_distance 0
  foreach net [ungated_nets $root] {
    set arrival [clock_arrival $net]
    if {$arrival > $latest} {
      continue
    }
    set distance 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      }
    }
    if {$arrival > $best_arrival + 10.0 || ($arrival > $best_arrival - 10.0 && $distance < $best_distance)} {
      set target $net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  # A BUFx12 beside the pin drives it, since the net chosen can run tens of microns away and the pin
  # loads 25 fF.
  $iterm connect $target
  set pin_name [[$iterm getMTerm] getName]
  set side [expr {[$ram getOrient] in {R0 MX} ? -1 : 1}]
  set edge [expr {$side < 0 ? [[$ram getBBox] xMin] : [[$ram getBBox] xMax]}]
  set buffer_x [expr {[ord::dbu_to_microns $edge] + $side * ($::env(RAM_HALO) + 0.5)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins [get_pins [$ram getName]/$pin_name] \
    -location [list $buffer_x [ord::dbu_to_microns $y]] -buffer_name ram_$pin_name -net_name ram_$pin_name
  utl::info FLW 930 [format "%s/%s from %s at %.1f ps, %.1f um away, %d registers at %.1f ps on average" \
    [$ram getName] $pin_name [$target getName] $best_arrival [ord::dbu_to_microns $best_distance] \
    [llength $register_clocks] [expr {$latest + $lead}]]
}

# CONSTRAINTS ON THE TREE
# The flow SDC is read again now that the tree stands, so that the port delays count from the
# registers' mean clock arrival. The flow has dropped SDC_FILE by this stage, so the path comes as
# BLOCK_SDC.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK NET SLEW
# B0 freezes the tree, and sign-off holds B0's 75 ps transition limit at SS on the tree's own pins too,
# so the tree meets it in A0. A tree buffer whose worst load pin sees more than 65 ps at the slow corner
# takes the next larger buffer, until none does or it is a BUFx24. The placement estimate read within
# 2 ps of the extracted slew on these nets, and 10 ps are left for the routes' spread. The tree builder
# had left a BUFx8 driving 18 leaf buffers down the writeback (83 ps) and a BUFx12f driving 22 at the
# root of a gated slice tree (77 ps).
set clock_slew_target 65.0
set buffer_sizes {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
for {set round 0} {$round < [llength $buffer_sizes]} {incr round} {
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $clock_slew_target} {
      continue
    }
    set size [lsearch -exact $buffer_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
      continue
    }
    set larger [lindex $buffer_sizes [expr {$size + 1}]]
    utl::info FLW 931 [format "%s: %.1f ps at its loads, %s to %s" [$net getName] $worst \
      [[$driver getMaster] getName] $larger]
    replace_cell [get_cells [$driver getName]] $larger
    incr resized
  }
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# REPAIR
# The platform bars every fractional-drive cell, and with them the hold buffers HB1xp67 to HB4xp67,
# which give two to three times a BUFx2's delay for its area. They are freed for this repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement
