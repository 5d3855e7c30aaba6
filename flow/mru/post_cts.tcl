# CONSTRAINTS ON THE TREE
# The port delays count from the registers' mean clock arrival once the tree stands. The flow has
# dropped SDC_FILE by this stage, so the path comes as BLOCK_SDC.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# The hold buffers HB1xp67 to HB4xp67 fall under the platform's *xp* bar and are freed here, as in
# the partitions.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -max_buffer_percent 40
source [file join [file dirname [info script]] port_hold.tcl]
detailed_placement
check_placement

