source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival core_clk]

# Color data, straight from the top's port buffers
set_input_delay {*}$core -max 380 [get_ports in_data*]
set_input_delay {*}$core -min 0 [get_ports in_data*]

# Holding register, start and reset, from the top's ingress registers
set control_inputs [get_ports {hold_load start start_* core_reset}]
set_input_delay {*}$core -max 250 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# Output register, to the writeback. The output registers sit behind their groups' clock gates,
# about 40 ps later than the mean arrival at 833 ps, so the slice gets 263 ps from the clock to the
# pin, and the writeback, whose paths from these inputs had the slack, the rest.
set_output_delay {*}$core -max 570 [get_ports out_*]
# The writeback takes the outputs as held for 25 ps after the clock
set_output_delay {*}$core -min -25 [get_ports out_*]

# FABRIC CLOCK
set fabric [at_mean_arrival fabric_clk]

# Pointer fill and reset, from the top's fill side
set fill_inputs [get_ports {fill_* fabric_reset}]
set_input_delay {*}$fabric -max 300 $fill_inputs
set_input_delay {*}$fabric -min 0 $fill_inputs

# SCAN
constrain_scan_ports core_clk $core 420
constrain_scan_ports fabric_clk $fabric 420
