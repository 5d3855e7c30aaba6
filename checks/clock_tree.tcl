set level $::env(LEVEL)
set label "$level $::env(CORNER)"

proc fail {message} {
  puts "FAIL clock tree $::label: $message"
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
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    fail "no parasitics $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# LATENCY AT EVERY CLOCK SINK
# Insertion delay is the arrival of the clock's rising edge at the pin, midway between its early and
# late values, as the port budgets count it. Flops and macros are listed apart, because the RAM
# clocks are planned early on purpose.
proc sink_row {report name kind latencies} {
  if {[llength $latencies] == 0} {
    return
  }
  set latencies [lsort -real $latencies]
  set minimum [lindex $latencies 0]
  set maximum [lindex $latencies end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "%-12s %-7s %6d %9.1f %9.1f %9.1f %9.1f" $name $kind [llength $latencies] \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

set report [open $::env(REPORT_FILE) w]
puts $report "clock tree $label"
puts $report [format "%-12s %-7s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]
set clocks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  set sinks [all_registers -clock $name -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet "[$inst getName]/*"] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]
          && $name in [get_name [get_property $pin clocks]]} {
        lappend sinks $pin
      }
    }
  }
  set seen [dict create]
  foreach pin $sinks {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros [expr {($early + $late) / 2.0}]
    } else {
      lappend flops [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $flops] == 0} {
    fail "no flop is clocked by $name"
  }
  sink_row $report $name flops $flops
  sink_row $report $name macros $macros
  incr clocks
}
close $report
puts "PASS clock tree $label: $clocks clocks reported in $::env(REPORT_FILE)"
