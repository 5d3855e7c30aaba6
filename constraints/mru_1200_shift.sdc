# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

source [file join [file dirname [info script]] mru_1200_common.sdc]

# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {color_in_* *_out_credit}]
set core_outputs [get_ports -filter "direction == output" {color_in_ready *_out_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# FABRIC CLOCK
set fabric [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {pointer_fill_valid pointer_fill_data*}]
set fabric_outputs [get_ports {pointer_fill_link_up pointer_fill_credit}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# SCAN
constrain_scan_ports core_clk $core 4000
constrain_scan_ports fabric_clk $fabric 4000
