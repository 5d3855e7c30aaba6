set level $::env(LEVEL)
set label "$level $::env(MODE) $::env(CORNER)"
set slew_limit [expr {[info exists ::env(SLEW_PS)] ? $::env(SLEW_PS) : 75}]
set hold_limit [expr {[info exists ::env(HOLD_PS)] ? $::env(HOLD_PS) : 10}]
set listed 10

proc fail {message} {
  puts "FAIL late change $::label: $message"
  exit 1
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(ODB_FILE)]} {
  fail "no database $::env(ODB_FILE)"
}
read_db $::env(ODB_FILE)

# A macro or partition without a timing view would drop its paths unseen.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
    fail "no timing view of $master ([$inst getName])"
  }
}

# Databases from the clock tree step on (4_cts and later) have a built tree, and port delays then
# count from the mean clock arrival at the registers, as the SDC's helper gives them.
set tree_built [regexp {^[4-6]_} [file tail $::env(ODB_FILE)]]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ($::env(SPEF_FILE))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# NETS BEHIND CLOCK GATES
# The timer marks no pin behind a clock gate as a clock pin, so these nets are found by walking
# forward from each gate's GCLK through the buffers and inverters of the tree below it. Sign-off holds
# them to the data-net limit, and they are reported apart from the data nets.
set gated_nets [dict create]
set frontier {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm GCLK]
    if {$iterm eq "NULL"} {
      fail "clock gate [$inst getName] has no GCLK pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set name [$net getName]
  if {[dict exists $gated_nets $name]} {
    continue
  }
  dict set gated_nets $name 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}

# SLEW ON DATA NETS
# A net counts once, at its worst pin. Clock nets have limits of their own and are left out, and the
# nets behind clock gates are counted apart.
set data_nets 0
set slow_nets {}
set gated_count 0
set gated_slow {}
foreach net [get_nets *] {
  set worst 0.0
  set worst_pin ""
  set clock 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_clock]} {
      set clock 1
      break
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$clock} {
    continue
  }
  if {[dict exists $gated_nets [get_full_name $net]]} {
    incr gated_count
    if {$worst > $slew_limit} {
      lappend gated_slow [list [get_full_name $net] $worst $worst_pin]
    }
    continue
  }
  incr data_nets
  if {$worst > $slew_limit} {
    lappend slow_nets [list [get_full_name $net] $worst $worst_pin]
  }
}
if {[dict size $gated_nets] > 0 && $gated_count == 0} {
  fail "none of the [dict size $gated_nets] nets behind clock gates was found by the timer"
}
set gated_slow [lsort -real -decreasing -index 1 $gated_slow]
set slow_nets [lsort -real -decreasing -index 1 $slow_nets]

# HOLD ENDPOINTS
set hold_paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_limit]
set hold_ends {}
foreach path $hold_paths {
  lappend hold_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
set hold_ends [lsort -real -increasing -index 1 $hold_ends]

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "$label: $::env(ODB_FILE) with $::env(SDC_FILE), parasitics $parasitics"
puts $report "Hold slack is taken with the constraints' own hold uncertainty."
puts $report ""
puts $report "[llength $slow_nets] of $data_nets data nets over $slew_limit ps"
foreach item [lrange $slow_nets 0 [expr {$listed - 1}]] {
  lassign $item net slew pin
  puts $report [format "  %-60s %7.1f ps at %s" $net $slew $pin]
}
puts $report ""
puts $report "[llength $gated_slow] of $gated_count nets behind clock gates over $slew_limit ps"
foreach item [lrange $gated_slow 0 [expr {$listed - 1}]] {
  lassign $item net slew pin
  puts $report [format "  %-60s %7.1f ps at %s" $net $slew $pin]
}
puts $report ""
puts $report "[llength $hold_ends] hold endpoints under $hold_limit ps"
foreach item [lrange $hold_ends 0 [expr {$listed - 1}]] {
  lassign $item end slack start
  puts $report [format "  %-60s %7.1f ps from %s" $end $slack $start]
}
close $report

set summary "[llength $slow_nets] of $data_nets data nets over $slew_limit ps"
if {[llength $slow_nets] > 0} {
  append summary [format " (worst %.1f ps)" [lindex $slow_nets 0 1]]
}
append summary ", [llength $gated_slow] of $gated_count nets behind clock gates"
if {[llength $gated_slow] > 0} {
  append summary [format " (worst %.1f ps)" [lindex $gated_slow 0 1]]
}
append summary ", [llength $hold_ends] hold endpoints under $hold_limit ps"
if {[llength $hold_ends] > 0} {
  append summary [format " (worst %.1f ps)" [lindex $hold_ends 0 1]]
}
puts "PASS late change $label: $summary, in $::env(REPORT_FILE)"
