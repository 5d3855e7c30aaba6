source [file join [file dirname [info script]] mru_shift.sdc]

# B0 RULES FROM THE START
# 10 ps of hold uncertainty, and 75 ps of slew on every net, as the derivative's limits set.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
