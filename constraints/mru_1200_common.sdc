# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_transition 75 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# RESETS
# The raw resets are asynchronous and each reaches only synchronizers, so
# their paths are bounded like a crossing and have no hold check. The input
# delays only give the timer a start for these paths.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_max_delay 733 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# Gray pointers and synchronized resets cross between the asynchronous clocks
# through two-flop synchronizers. Each path is bounded to 733 ps, the shorter
# period, so the bits of a pointer settle within one period of either clock.
set_max_delay 733 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 733 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The asynchronous clocks have no fixed edges to check hold between.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

source [file join [file dirname [info script]] scan_chains.sdc]
