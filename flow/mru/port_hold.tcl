# HOLD AT THE TOP'S OWN REGISTERS
# Port delays count from the mean clock arrival. At the fast corner the mean over every register of
# the unit, which flat timing takes, lies about 15 ps ahead of the mean over the top's registers, so
# paths into those registers get a wider hold margin. The partitions' input pins and the output
# ports are taken out of the hold check for this pass and put back after it. A margin at the
# partitions would pad every data input of the slices, which flat timing shows needs none. At the
# outputs the earlier mean only adds slack, yet after global routing the pass strung 860 buffers on
# the writeback's output streams and left the registers' inputs short (route-top-8).
set partition_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend partition_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set partition_inputs [get_pins $partition_inputs]
set_false_path -hold -to $partition_inputs
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(TOP_HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
unset_path_exceptions -hold -to $partition_inputs
unset_path_exceptions -hold -to [all_outputs]
