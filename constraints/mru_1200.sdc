# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 733 [get_ports fabric_clk]

# The flow times a copy of this file in its results folder, so the other
# files are found beside the original that SDC_FILE names.
set constraints [file dirname [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [info script]}]]
source [file join $constraints mru_1200_common.sdc]
source [file join $constraints mru_1200_ports.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths get hold repair. It
# settles long before a shift or capture edge, so its own paths only get a
# loose bound and no hold check.
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay 733 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
