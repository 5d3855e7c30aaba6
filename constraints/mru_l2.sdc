# TWO-LANE DERIVATIVE
# The 1.1 GHz top's flow constraints: the same clocks, port budgets and scan rules. The flow
# times a copy of this file in its results folder, so the other files are found beside the original
# that SDC_FILE names.
set constraints [file dirname [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [info script]}]]
source [file join $constraints mru.sdc]

# B0 RULES FROM THE START
# 10 ps of hold uncertainty, and 75 ps of slew on every net, as the derivative's limits set.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
