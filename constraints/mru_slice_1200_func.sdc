# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 733 [get_ports fabric_clk]

source [file join [file dirname [info script]] mru_slice_1200_common.sdc]
source [file join [file dirname [info script]] mru_slice_drive.sdc]

# MODE
# Functional operation holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mru_slice_1200_ports.sdc]
