# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# The RAM's slow and fast views are its typical view scaled to the corner, so its arcs take the
# cells' derates.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_transition 75 [current_design]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] scan_chains.sdc]
