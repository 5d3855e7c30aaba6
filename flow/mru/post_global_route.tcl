# REPAIR ON ROUTED ESTIMATES
# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR) and run here, so
# that the router's hold repair takes HOLD_REPAIR_ARGS. On routed estimates that repair can also pad
# every end that meets hold narrowly, which no limit asks for: in route-top-12 it put 366 buffers on
# the output streams while no end missed hold.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SLVT RECOVERY
# Where a level asks for it, SLVT cells on paths with slack go back to higher Vt.
if {[info exists ::env(VT_RECOVERY_SLACK)]} {
  estimate_parasitics -global_routing
  source [file join [file dirname [info script]] .. vt_recovery.tcl]
}

# HOLD FROM THE INPUT PORTS
# The flow's repair keeps only the flow's margin, and its slew buffers can take back what the
# tree's hook gave the port paths, so the wider margins are restored here.
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] port_hold.tcl]
detailed_placement
global_route -end_incremental
