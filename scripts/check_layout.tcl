# TARGETS
# Utilization is cells, taps and macros over the core, as sign-off counts it, and must lie within
# one point of the target at placement.
# Pin sides are regular expressions; a later side wins over an earlier one.
set targets {
  mru_slice {
    utilization 52 top_layer M6 supply_layer M6 chain_max 800 halo RAM_HALO
    macros {R0}
    west {^(in_data|hold_load|start|core_|scan_)}
    east {^out_}
    north {^(fill_|fabric_)}
  }
  mru_writeback {
    utilization 52 top_layer M6 supply_layer M6 chain_max 800 halo RAM_HALO
    macros {R0 R0}
    west {^(slice_|tag_|core_|scan_en|scan_in)}
    east {^(color_out_|pointer_out_|mask_out_|scan_out)}
  }
  mru {
    top_layer M7 supply_layer M9 chain_max 800 halo TOP_HALO
    macros {R0 R0 R0 R0 R0}
    west {^(color_in_|pointer_fill_|fabric_|core_|scan_|.*_credit$)}
    east {^((color_out_|pointer_out_|mask_out_)(?!credit)|scan_out\[(28|29|30|31|32)\]$)}
  }
}
# The 1.2 GHz grade keeps each level's targets, and its utilization is reported without one.
foreach level [dict keys $targets] {
  dict set targets ${level}_1200 [dict remove [dict get $targets $level] utilization]
}
# The two-lane derivative keeps the 1.1 GHz targets, utilization included: its slice is sized to it.
dict set targets mru_slice_l2 [dict get $targets mru_slice]
dict set targets mru_l2 [dict get $targets mru]
set level $::env(LEVEL)
set target [dict get $targets $level]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# ROUTING LAYERS
# The flow's setting and the pins stay at or below the level's top layer, the supply straps at or below
# its top supply layer.
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set settings [open $::env(CONFIG_FILE)]
set setting_text [read $settings]
close $settings
regexp -line {^export SCAN_FIRST = (\d+)} $setting_text -> first_chain
regexp -line {^export SCAN_CHAINS = (\d+)} $setting_text -> planned_chains
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $setting_text -> max_layer]} {
  fail "MAX_ROUTING_LAYER is not set"
} elseif {$max_layer ne [dict get $target top_layer]} {
  fail "MAX_ROUTING_LAYER is $max_layer, not [dict get $target top_layer]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        fail "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# UTILIZATION
# Fill and decap cells of a routed layout are left out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {[dict exists $target utilization] && abs($utilization - [dict get $target utilization]) > 1.0} {
  fail [format "utilization %.1f%% is more than one point from %d%%" $utilization [dict get $target utilization]]
}

# MACROS
# Each lies in the core in its planned orientation, fixed, and no cell stands within its keep-out.
set halo [ord::microns_to_dbu $::env([dict get $target halo])]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set orientations [lsort [lmap inst $macros {$inst getOrient}]]
if {$orientations ne [lsort [dict get $target macros]]} {
  fail "macro orientations are $orientations, planned [dict get $target macros]"
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$macro getName] leaves the core"
  }
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      fail "[$inst getName] stands in the keep-out of [$macro getName]"
      break
    }
  }
}

# PIN SIDES
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set edge ""
  foreach side {west east north south} {
    if {[dict exists $target $side]} {
      if {[regexp [dict get $target $side] $name]} {
        set edge $side
      }
    }
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    fail "$name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [$box getTechLayer]
    set at ""
    if {[$box xMin] == [$die xMin]} { set at west }
    if {[$box xMax] == [$die xMax]} { set at east }
    if {[$box yMax] == [$die yMax]} { set at north }
    if {[$box yMin] == [$die yMin]} { set at south }
    if {$at ne $edge} {
      fail "$name is on the $at edge, planned $edge"
    }
    if {[$layer getRoutingLevel] > $top_level} {
      fail "$name is on [$layer getName]"
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SI and QN, in one clock domain, and no chain ends
# on a synchronizer's first stage.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && ($input eq "" || [[$pin getMTerm] getName] eq $input)} {
            set next [$pin getNet]
            break
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Follows a net through buffers, hold buffers and inverters, as port buffers and repair leave them.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend sinks $port
    }
  }
  return $sinks
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chained 0
set chain_count 0
for {set index $first_chain} {$index < $first_chain + $planned_chains} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    fail "chain $index has no scan_in port"
    continue
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $index breaks after $length flops ([llength $sinks] next stages)"
      break
    }
    set next [lindex $sinks 0]
    if {[string match *BTerm* $next]} {
      break
    }
    incr length
    lappend domains [clock_port [[$next findITerm CLK] getNet]]
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  puts "chain $index: $length flops, $domains"
  incr chained $length
  incr chain_count
  if {[llength $domains] != 1} {
    fail "chain $index mixes clock domains $domains"
  }
  if {$length > [dict get $target chain_max]} {
    fail "chain $index has $length flops, over [dict get $target chain_max]"
  }
  if {[string match *first_stage* $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
}
if {$chained != $flops} {
  fail "$chained of $flops flops are on chains"
}

if {$failures > 0} {
  puts "$level: $failures failures"
  exit 1
}
puts "$level: floorplan and scan targets met"
exit 0
