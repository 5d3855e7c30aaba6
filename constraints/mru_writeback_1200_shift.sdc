# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

source [file join [file dirname [info script]] mru_writeback_1200_common.sdc]
source [file join [file dirname [info script]] mru_writeback_drive.sdc]

# MODE
# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {slice_* tag_* core_reset}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 [get_ports {tag_* core_reset}]

# The slices' output registers shift too, and hold their outputs 25 ps as in functional mode
set_input_delay {*}$core -min 25 [get_ports slice_*]
set_output_delay {*}$core -max 4500 [get_ports {color_out_* pointer_out_* mask_out_*}]
set_output_delay {*}$core -min 0 [get_ports {color_out_* pointer_out_* mask_out_*}]

# SCAN
constrain_scan_ports core_clk $core 4500
