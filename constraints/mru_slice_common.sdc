# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit gives the pointer RAM a typical view only, so its arcs are derated
# twice as far as the cells'.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DESIGN RULES
set_max_transition 100 [current_design]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] scan_chains.sdc]
