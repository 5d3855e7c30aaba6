source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival core_clk]

# Color input
set color_inputs [get_ports -filter "direction == input" color_in_*]
set_input_delay {*}$core -max 320 $color_inputs
set_input_delay {*}$core -min 0 $color_inputs
set_output_delay {*}$core -max 320 [get_ports color_in_ready]
set_output_delay {*}$core -min 0 [get_ports color_in_ready]

# Output streams
set stream_outputs [get_ports -filter "direction == output" {color_out_* pointer_out_* mask_out_*}]
set_output_delay {*}$core -max 455 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Output credits
set credit_inputs [get_ports {color_out_credit pointer_out_credit mask_out_credit}]
set_input_delay {*}$core -max 410 $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs

# FABRIC CLOCK
set fabric [at_mean_arrival fabric_clk]

# Fill link
set fill_inputs [get_ports {pointer_fill_valid pointer_fill_data*}]
set_input_delay {*}$fabric -max 367 $fill_inputs
set_input_delay {*}$fabric -min 0 $fill_inputs
set_output_delay {*}$fabric -max 367 [get_ports pointer_fill_link_up]
set_output_delay {*}$fabric -min 0 [get_ports pointer_fill_link_up]

# Fill credit, held to the credit budget
set_output_delay {*}$fabric -max 410 [get_ports pointer_fill_credit]
set_output_delay {*}$fabric -min 0 [get_ports pointer_fill_credit]

# SCAN
constrain_scan_ports core_clk $core 320
constrain_scan_ports fabric_clk $fabric 320
