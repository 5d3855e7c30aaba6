# The drill's ports on the signed-off slice: a port, a register's QN, or a register's D (its next
# state before the change as an input, after it as an output).
module mru_slice_drill
clock   core_clk          port  core_clk
input   red_high[0]       qn    sample_low_c3[7]$_DFF_P_
input   red_high[1]       qn    sample_low_c3[39]$_DFF_P_
input   resolved          qn    resolved_c4$_DFF_P_
input   low_bit[0]        d     groups[0].data[0]$_DFF_P_
input   low_bit[1]        d     groups[1].data[0]$_DFF_P_
input   low_bit[2]        d     groups[2].data[0]$_DFF_P_
input   low_bit[3]        d     groups[3].data[0]$_DFF_P_
output  low_bit_drill[0]  d     groups[0].data[0]$_DFF_P_
output  low_bit_drill[1]  d     groups[1].data[0]$_DFF_P_
output  low_bit_drill[2]  d     groups[2].data[0]$_DFF_P_
output  low_bit_drill[3]  d     groups[3].data[0]$_DFF_P_
