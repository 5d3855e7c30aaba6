# HOLD FROM THE INPUT PORTS
# Port delays count from the mean clock arrival. At the fast corner the mean core_clk arrival over
# every register of the unit, which flat timing takes, lies about 15 ps ahead of the mean over the
# top's registers (paths from the core_clk inputs read 15.2 ps less hold slack flat than alone on
# the compact floorplan), so paths from the core_clk inputs to the top's registers get a wider hold
# margin.
# Flat timing puts the mean fabric_clk arrival about 5 ps later instead, but the fabric inputs
# still need more than the flow's margin, because the estimates read these short paths, and the
# slices' scan inputs behind them, up to 11 ps better than extraction.
#
# Every other path is taken out of the hold check for these passes and put back after them. Paths
# from registers and from the partitions do not depend on the mean, a margin at the partitions'
# data inputs would pad every data input of the slices, and at the outputs the earlier mean only
# adds slack. Unbounded, the pass strung 860 buffers on the writeback's output streams
# (route-top-8).
set partition_data {}
set partition_scan {}
set partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin [get_pins "[$inst getName]/$name"]
    if {[sta::is_clock $pin]} {
      lappend partition_clocks $pin
    } elseif {[string match {scan_in*} $name]} {
      lappend partition_scan $pin
    } else {
      lappend partition_data $pin
    }
  }
}
set register_clocks [all_registers -clock_pins]

# Inputs by the clock of their delay. The passes name ports, not clocks, because unsetting an
# exception from a clock also takes back the constraints' own false paths between the clocks.
set inputs [dict create core_clk {} fabric_clk {}]
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -path_delay min] {
    dict lappend inputs [get_name [get_property $path startpoint_clock]] $port
  }
}
set core_inputs [dict get $inputs core_clk]
set fabric_inputs [dict get $inputs fabric_clk]

set_false_path -hold -to [all_outputs]
set_false_path -hold -to $partition_data
set_false_path -hold -from $partition_clocks
set_false_path -hold -from $register_clocks

# CORE_CLK INPUTS
set_false_path -hold -from $fabric_inputs
set_false_path -hold -to $partition_scan
repair_timing -hold -hold_margin $::env(CORE_INPUT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -max_buffer_percent 40 -verbose
unset_path_exceptions -hold -from $fabric_inputs
unset_path_exceptions -hold -to $partition_scan

# FABRIC_CLK INPUTS
set_false_path -hold -from $core_inputs
repair_timing -hold -hold_margin $::env(FABRIC_INPUT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -max_buffer_percent 40 -verbose
unset_path_exceptions -hold -from $core_inputs

unset_path_exceptions -hold -to [all_outputs]
unset_path_exceptions -hold -to $partition_data
unset_path_exceptions -hold -from $partition_clocks
unset_path_exceptions -hold -from $register_clocks
