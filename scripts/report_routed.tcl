foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Extracted parasitics after routing, estimates before it (ESTIMATE is placement or global_routing).
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(ESTIMATE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING
set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]

# B0 MARGINS
# Data nets with a slew over 75 ps at any pin, and endpoints with under 10 ps of hold slack. Those
# under 5 ps fail B0's 10 ps of uncertainty, and the B0 ECO would have to mend them.
set block [ord::get_db_block]
set slow_nets {}
set slow_clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 75.0} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
    lappend slow_clock_nets $net_name
  } else {
    lappend slow_nets $net_name
  }
}
set slow_nets [lsort -unique $slow_nets]
set slow_clock_nets [lsort -unique $slow_clock_nets]
sta::redirect_string_begin
report_checks -path_delay min -slack_max 10 -group_path_count 100000 -endpoint_path_count 1 -format end
set hold_lines [sta::redirect_string_end]
set close_holds 0
set b0_holds 0
foreach line [split $hold_lines \n] {
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
    incr close_holds
    if {$slack < 5.0} {
      incr b0_holds
    }
  }
}
set channel [open $report a]
puts $channel "\nData nets over 75 ps:"
puts $channel [join $slow_nets \n]
puts $channel "\nClock nets over 75 ps:"
puts $channel [join $slow_clock_nets \n]
puts $channel "\nHold endpoints under 10 ps:\n$hold_lines"
close $channel

# CELLS
# Taps, fill and macros are left out of the cell count. Hold buffers are the repair's, by name.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set used_area 0.0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set summary [format "corner %s setup_ps %.1f tns_ps %.1f hold_ps %.1f slew75_nets %d slew75_clock_nets %d hold10_endpoints %d hold5_endpoints %d cells %d cell_area_um2 %.1f utilization %.1f slvt_pct %.1f hold_buffer_pct %.1f" \
  $::env(CORNER) $setup $tns $hold [llength $slow_nets] [llength $slow_clock_nets] $close_holds $b0_holds $cells $cell_area \
  [expr {100.0 * $used_area / $core_area}] [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $cell_area}]]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
