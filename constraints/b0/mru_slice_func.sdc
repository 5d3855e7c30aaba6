source [file join [file dirname [info script]] .. mru_slice_func.sdc]

# B0 RULES
# Clock nets keep the A0 limit, since the clock tree is frozen.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 -data_path [all_clocks]
