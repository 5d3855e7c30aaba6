# HOLD AT THE TOP'S OWN REGISTERS, ON ROUTED ESTIMATES
# The repair after global routing keeps only the flow's margin, and its slew buffers can take back
# what the tree's hook gave the top's registers, so the wider margin is restored here.
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] port_hold.tcl]
detailed_placement
global_route -end_incremental
