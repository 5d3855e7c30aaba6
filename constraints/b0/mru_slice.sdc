# A0 FLOW CONSTRAINTS
# The A0 file finds its pieces beside the file that SDC_FILE names, so that
# variable must name the A0 file while it is read.
set ::env(SDC_FILE) [file normalize [file join [file dirname [info script]] .. mru_slice.sdc]]
source $::env(SDC_FILE)

# B0 RULES
# Clock nets keep the A0 limit, since the clock tree is frozen.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 -data_path [all_clocks]
