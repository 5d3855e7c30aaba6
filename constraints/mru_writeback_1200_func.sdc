# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]

source [file join [file dirname [info script]] mru_writeback_1200_common.sdc]
source [file join [file dirname [info script]] mru_writeback_drive.sdc]

# MODE
# Functional operation holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mru_writeback_1200_ports.sdc]
