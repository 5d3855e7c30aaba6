source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival core_clk]

# Slice outputs, from the slices' output registers across the channel. The slices hold their
# outputs for at least 25 ps after the clock (their -min output delay), which spares the writeback
# a hold buffer on each of its 2,300 slice inputs. The slices take 263 ps to the pin at 833 ps.
set_input_delay {*}$core -max 263 [get_ports slice_*]
set_input_delay {*}$core -min 25 [get_ports slice_*]

# Tag and reset, from the top's ingress through the middle channel
set tag_inputs [get_ports {tag_* core_reset}]
set_input_delay {*}$core -max 350 $tag_inputs
set_input_delay {*}$core -min 0 $tag_inputs

# Output streams, to the top's output buffers
set stream_outputs [get_ports {color_out_* pointer_out_* mask_out_*}]
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# SCAN
constrain_scan_ports core_clk $core 420
