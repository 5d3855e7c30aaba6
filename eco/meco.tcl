# DESIGN
# The grade's signed-off database with its extracted parasitics, timed with the grade's flow SDC.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(MECO_DATABASE)
read_spef -corner slow $::env(MECO_SPEF)
read_spef -corner fast $::env(MECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PATCH_TCL)
set block [ord::get_db_block]

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no instance $name in the signed-off database"
  }
  return $inst
}

# A net and the outputs of the buffers that it drives, which carry the same value
proc buffer_taps {net} {
  set taps [list $net]
  for {set index 0} {$index < [llength $taps]} {incr index} {
    foreach iterm [[lindex $taps $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend taps [[$inst findITerm Y] getNet]
      }
    }
  }
  return $taps
}

# CUT
# Each port of the patch becomes a net of the database. A port's net is taken after its input
# buffer, so that the port keeps a single load. Old next states are read before any D pin moves.
set cut_nets [dict create]
set ::cut_taps [dict create]
set ::cut_places [dict create]
set new_states {}
set ::clock_nets {}
foreach {patch_net direction kind target} $::patch_bindings {
  if {$direction eq "clock"} {
    lappend ::clock_nets $patch_net
    continue
  }
  switch $kind {
    port {
      set bterm [$block findBTerm $target]
      if {$bterm eq "NULL"} {
        utl::error FLW 971 "no port $target"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        dict set ::cut_places $patch_net [location_of $buffer]
        dict set ::cut_taps $patch_net [buffer_taps $net]
      } else {
        lassign [$bterm getFirstPinLocation] found x y
        dict set ::cut_places $patch_net [list $x $y]
      }
      dict set cut_nets $patch_net $net
    }
    qn {
      set inst [find_inst $target]
      dict set cut_nets $patch_net [[$inst findITerm QN] getNet]
      dict set ::cut_places $patch_net [location_of $inst]
      dict set ::cut_taps $patch_net [buffer_taps [[$inst findITerm QN] getNet]]
    }
    d {
      set inst [find_inst $target]
      dict set ::cut_places $patch_net [location_of $inst]
      if {$direction eq "input"} {
        set net [[$inst findITerm D] getNet]
        dict set cut_nets $patch_net $net
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set ::cut_places $patch_net [location_of [$iterm getInst]]
          }
        }
      } else {
        lappend new_states $patch_net $inst
      }
    }
  }
}

# SPARES
# A free spare gate has its output open. A free spare flop still takes its D from the module's
# tie-low net.
set ::free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(TIE|ICG)} $master]} {
    continue
  }
  if {[string match SDFH* $master]} {
    set is_free [string match spare_*_low [[[$inst findITerm D] getNet] getName]]
    set function DFFHQNx1_ASAP7_75t_R
  } else {
    set is_free [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
    set function $master
  }
  if {$is_free} {
    dict lappend ::free $function $inst
  }
}

# MAPPING
# Cells that touch the cut go first, each to the free spare of its function with the least distance
# to its cut nets' drivers and registers. The others follow, nearest to the spares already chosen for
# their neighbours.
# Each connection of a cell counts with its nearest candidate place: a tapped net with the driver of
# any of its taps.
proc cut_candidates {net} {
  if {[dict exists $::cut_taps $net]} {
    set points {}
    foreach tap [dict get $::cut_taps $net] {
      foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [location_of [$iterm getInst]]
        }
      }
    }
    if {[llength $points] > 0} {
      return $points
    }
  }
  return [list [dict get $::cut_places $net]]
}

proc cell_points {cell} {
  lassign $cell name master pins
  set groups {}
  dict for {pin net} $pins {
    if {$net ni $::clock_nets && [dict exists $::cut_places $net]} {
      lappend groups [cut_candidates $net]
    }
  }
  if {[llength $groups] > 0} {
    return $groups
  }
  dict for {pin net} $pins {
    foreach other $::patch_cells {
      lassign $other other_name other_master other_pins
      if {$other_name ne $name && [dict exists $::spare_place $other_name] && $net in [dict values $other_pins]} {
        lappend groups [list [dict get $::spare_place $other_name]]
      }
    }
  }
  return $groups
}

proc map_cell {cell groups} {
  lassign $cell name master pins
  if {![dict exists $::free $master] || [llength [dict get $::free $master]] == 0} {
    utl::error FLW 972 "no free spare for $name ($master)"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $master] {
    lassign [location_of $inst] spare_x spare_y
    set distance 0
    foreach group $groups {
      set nearest ""
      foreach point $group {
        lassign $point x y
        set d [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
      incr distance $nearest
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set best_distance [expr {$best_distance / [llength $groups]}]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  dict set ::spare_of $name $best
  dict set ::spare_place $name [location_of $best]
  utl::info FLW 973 [format "%s (%s) on %s, %.1f um from its connections on average" $name $master \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}

set ::spare_of [dict create]
set ::spare_place [dict create]
set remaining $::patch_cells
while {[llength $remaining] > 0} {
  set waiting {}
  foreach cell $remaining {
    set points [cell_points $cell]
    if {[llength $points] > 0} {
      map_cell $cell $points
    } else {
      lappend waiting $cell
    }
  }
  if {[llength $waiting] == [llength $remaining]} {
    map_cell [lindex $waiting 0] [list [dict values $::cut_places]]
    set waiting [lrange $waiting 1 end]
  }
  set remaining $waiting
}

# BUFFERS
# Spares cannot be resized, so a patch net that a spare drives to loads farther than
# MECO_BUFFER_DISTANCE from it takes the BUFx4, or else the BUFx2, of the driver's own module.
proc output_pin {master} {
  return [expr {[string match DFF* $master] ? "QN" : "Y"}]
}

set reach [ord::microns_to_dbu $::env(MECO_BUFFER_DISTANCE)]
set buffered_cells {}
foreach cell $::patch_cells {
  lassign $cell name master pins
  set net [dict get $pins [output_pin $master]]
  lassign [dict get $::spare_place $name] driver_x driver_y
  set far 0
  foreach other $::patch_cells {
    lassign $other other_name other_master other_pins
    dict for {pin other_net} $other_pins {
      if {$other_net eq $net && $pin ne [output_pin $other_master]} {
        lassign [dict get $::spare_place $other_name] x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
  }
  foreach {state_net inst} $new_states {
    if {$state_net eq $net || ([dict exists $::patch_aliases $state_net] && [dict get $::patch_aliases $state_net] eq $net)} {
      lassign [location_of $inst] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {$far <= $reach} {
    continue
  }
  set prefix [join [lrange [split [[dict get $::spare_of $name] getName] _] 0 1] _]
  set buffer ""
  foreach kind {bufx4 bufx2} {
    set own [[ord::get_db_block] findInst ${prefix}_$kind]
    set own_master [[$own getMaster] getName]
    if {$buffer eq "" && [dict exists $::free $own_master] && [lsearch -exact [dict get $::free $own_master] $own] >= 0} {
      set buffer $own
    }
  }
  if {$buffer eq ""} {
    utl::warn FLW 979 [format "%s drives loads %.1f um away and its module has no free buffer" $net \
      [ord::dbu_to_microns $far]]
    continue
  }
  set buffer_master [[$buffer getMaster] getName]
  set buffer_cell [list ${name}_buffer $buffer_master [list A $net Y ${net}_buffered]]
  dict set ::free $buffer_master [lsearch -all -inline -not -exact [dict get $::free $buffer_master] $buffer]
  dict set ::spare_of ${name}_buffer $buffer
  dict set ::spare_place ${name}_buffer [location_of $buffer]
  utl::info FLW 977 [format "%s buffered by %s for loads %.1f um away" $net [$buffer getName] [ord::dbu_to_microns $far]]
  lappend buffered_cells $buffer_cell
  dict set ::buffered $net ${net}_buffered
}

# Loads of a buffered net move behind the buffer.
if {![info exists ::buffered]} {
  set ::buffered [dict create]
}
set cells {}
foreach cell $::patch_cells {
  lassign $cell name master pins
  dict for {pin net} $pins {
    if {$pin ne [output_pin $master] && [dict exists $::buffered $net]} {
      dict set pins $pin [dict get $::buffered $net]
    }
  }
  lappend cells [list $name $master $pins]
}
set ::patch_cells [concat $cells $buffered_cells]
set states {}
foreach {state_net inst} $new_states {
  set net [expr {[dict exists $::patch_aliases $state_net] ? [dict get $::patch_aliases $state_net] : $state_net}]
  if {[dict exists $::buffered $net]} {
    dict set ::patch_aliases $state_net [dict get $::buffered $net]
  }
  lappend states $state_net $inst
}
set new_states $states
set spare_of $::spare_of

# TAPS
# A register's output may also be taken after a buffer that it drives already. The tap nearest
# to the mean of the patch's loads on it is used, since a register's own QN drives weakly.
dict for {patch_net taps} $::cut_taps {
  set points {}
  foreach cell $::patch_cells {
    lassign $cell name master pins
    dict for {pin net} $pins {
      if {$net eq $patch_net && $pin ne [output_pin $master]} {
        lappend points [dict get $::spare_place $name]
      }
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach tap $taps {
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [location_of [$iterm getInst]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $tap
          set best_distance $distance
        }
      }
    }
  }
  if {$best ne "" && $best ne [dict get $cut_nets $patch_net]} {
    utl::info FLW 978 [format "%s taken from %s, %.1f um from its loads" $patch_net [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    dict set cut_nets $patch_net $best
  }
}

# NETS THAT THE ECO TOUCHES
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}
# EDITS
# The router follows connectivity changes from here on. Nothing is placed, moved, resized or
# removed: spares are rewired, and the D pins of the changed registers move to the patch's outputs.
global_route -start_incremental

set ::patch_db_nets [dict create]
foreach {patch_net net} $cut_nets {
  dict set ::patch_db_nets $patch_net $net
}
foreach {patch_net target} $::patch_aliases {
  if {[dict exists $::patch_db_nets $target]} {
    dict set ::patch_db_nets $patch_net [dict get $::patch_db_nets $target]
  }
}

# A used spare flop keeps its clock and its place on the chain, so the patch net of its QN is the
# chain's net.
foreach cell $::patch_cells {
  lassign $cell name master pins
  set spare [dict get $spare_of $name]
  $spare setDoNotTouch 0
  if {[string match SDFH* [[$spare getMaster] getName]]} {
    dict set ::patch_db_nets [dict get $pins QN] [[$spare findITerm QN] getNet]
    touch [[$spare findITerm QN] getNet]
  }
}

proc db_net {patch_net} {
  if {![dict exists $::patch_db_nets $patch_net]} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[string trim [regsub -all {\W} $patch_net _] _]"]
    dict set ::patch_db_nets $patch_net $net
  }
  return [dict get $::patch_db_nets $patch_net]
}

foreach cell $::patch_cells {
  lassign $cell name master pins
  set spare [dict get $spare_of $name]
  set prefix [join [lrange [split [$spare getName] _] 0 1] _]
  dict for {pin patch_net} $pins {
    if {$patch_net in $::clock_nets} {
      continue
    }
    set iterm [$spare findITerm $pin]
    if {[string match SDFH* [[$spare getMaster] getName]] && $pin eq "QN"} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    switch $patch_net {
      constant_0 {
        set net [$block findNet ${prefix}_low]
      }
      constant_1 {
        set net [$block findNet ${prefix}_high]
      }
      default {
        set net [db_net $patch_net]
      }
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
  }
}

foreach {patch_net inst} $new_states {
  set iterm [$inst findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  if {[dict exists $::patch_aliases $patch_net]} {
    set patch_net [dict get $::patch_aliases $patch_net]
  }
  set net [db_net $patch_net]
  $iterm connect $net
  touch $net
  utl::info FLW 975 "[$inst getName]/D now on [$net getName]"
}
foreach {patch_net net} $cut_nets {
  touch $net
}

# ROUTING
# Only the touched nets lose their wires. The router takes them up again with its own rules.
foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -output_drc $::env(REPORTS_DIR)/5_meco_drc.rpt -verbose 1
check_antennas

# CHANGED NETS
# Their slew and slack at both corners, from a new extraction.
set spef $::env(RESULTS_DIR)/5_meco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set report [open $::env(REPORTS_DIR)/5_meco_nets.rpt w]
puts $report [format "%-44s %8s %8s %8s %6s" net slew_ps setup_ps hold_ps loads]
foreach net $::touched {
  set name [$net getName]
  set slew 0.0
  set setup ""
  set hold ""
  set loads 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr loads
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach {kind value} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {$value ne "" && $value ne "INF" && ([set $kind] eq "" || $value < [set $kind])} {
        set $kind $value
      }
    }
  }
  puts $report [format "%-44s %8.1f %8s %8s %6d" $name $slew \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $loads]
}
close $report
utl::info FLW 976 "[llength $::touched] nets rewired and routed again"
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
