set level $::env(LEVEL)
set label "$level $::env(MODE) $::env(CORNER)"

proc fail {message} {
  puts "FAIL RAM paths $::label: $message"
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF_FILE)]} {
  fail "no parasitics $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)

# Slack comes in the first library's time unit.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

set rams [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
if {[llength $rams] == 0} {
  fail "no RAM instance"
}

# PATH CLASSES
# Into each RAM by its clock pin (write side on wclk, read side on rclk), and out of it from rclk.
# Each class gets its worst setup and hold path; a class with no constrained path is reported as such.
proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

set report [open $::env(REPORT_FILE) w]
puts $report "$label: $::env(ODB_FILE) with $::env(SDC_FILE)"
puts $report "Libraries: [join $::env(LIB_FILES) { }]"
set rows 0
set classes_found 0
foreach ram [lsort [lmap cell $rams {get_full_name $cell}]] {
  foreach clock_pin {wclk rclk} {
    set clock_names [lsort -unique [get_full_name [get_property [get_pins $ram/$clock_pin] clocks]]]
    set clock [expr {[llength $clock_names] > 0 ? [join $clock_names ,] : "none"}]
    set related [get_pins -quiet -filter "direction == input" $ram/*]
    set inputs {}
    foreach pin $related {
      set name [get_property $pin lib_pin_name]
      if {$name in {wclk rclk}} {
        continue
      }
      set side [expr {[string match r* $name] ? "rclk" : "wclk"}]
      if {$side eq $clock_pin} {
        lappend inputs $pin
      }
    }
    set classes [list [list "into, $clock_pin" -to $inputs]]
    if {$clock_pin eq "rclk"} {
      lappend classes [list "out of, rclk" -from [get_pins $ram/rclk] \
        -through [get_pins -filter "direction == output" $ram/*]]
    }
    foreach class $classes {
      set name [lindex $class 0]
      set options [lrange $class 1 end]
      if {[llength [lindex $options 1]] == 0} {
        continue
      }
      incr classes_found
      set setup [worst max {*}$options]
      set hold [worst min {*}$options]
      foreach {kind result} [list setup $setup hold $hold] {
        incr rows
        if {$result eq ""} {
          puts $report [format "%-20s %-14s %-10s %-5s %9s" $ram $name $clock $kind "none"]
          continue
        }
        lassign $result slack start end
        puts $report [format "%-20s %-14s %-10s %-5s %9.1f ps  %s -> %s" $ram $name $clock $kind \
          [expr {$slack * $::to_ps}] $start $end]
      }
    }
  }
}
close $report
if {$rows == 0} {
  fail "no RAM path class was found"
}
puts "PASS RAM paths $label: $classes_found classes on [llength $rams] RAMs in $::env(REPORT_FILE)"
