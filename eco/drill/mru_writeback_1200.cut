# The drill's ports on the signed-off writeback: a port, a register's QN, or a register's D (its
# next state before the change as an input, after it as an output).
module mru_writeback_drill
clock   core_clk       port  core_clk
input   core_reset     port  core_reset
input   valid          port  slice_valid
input   beat[0]        port  slice_beat[0]
input   beat[1]        port  slice_beat[1]
input   first_code[0]  port  slice_count[0]
input   first_code[1]  port  slice_count[1]
input   grew           d     u_mask.mask_out_grew$_DFF_P_
output  grew_drill     d     u_mask.mask_out_grew$_DFF_P_
