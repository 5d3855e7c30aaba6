foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# TIMING
set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]

# CELLS
# Taps, fill and macros are left out of the cell count; utilization counts cells, taps and macros
# over the core, as sign-off does.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set used_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set summary [format "setup_ps %.1f wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f utilization %.1f slvt_pct %.1f" \
  $setup [expr {min(0.0, $setup)}] $tns $hold $cells $cell_area $utilization [expr {100.0 * $slvt / $cells}]]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
