# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

source [file join [file dirname [info script]] mru_slice_1200_common.sdc]
source [file join [file dirname [info script]] mru_slice_drive.sdc]

# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {in_data* hold_load start start_* core_reset}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 [get_ports out_*]
# The writeback takes the outputs as held for 25 ps after the clock, as in functional mode
set_output_delay {*}$core -min -25 [get_ports out_*]

# FABRIC CLOCK
set fabric [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fill_* fabric_reset}]
set_input_delay {*}$fabric -max 4500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs

# SCAN
constrain_scan_ports core_clk $core 4500
constrain_scan_ports fabric_clk $fabric 4500
