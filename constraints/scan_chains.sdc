# SCAN PORTS

# The clock of the chain behind a scan port. The flow picks each chain's clock
# when it stitches the chains, so it is looked up here. A port with no chain
# yet, and every port in synthesis, which has no timing graph to ask, is
# taken as core_clk.
proc chain_clock {port} {
    if {[info commands get_timing_edges] eq ""} {
        return core_clk
    }
    set clock_pins {}
    if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            foreach edge [get_timing_edges -to $pin] {
                if {[$edge role] eq "setup"} {
                    lappend clock_pins [$edge from_pin]
                }
            }
        }
    } else {
        set clock_pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $clock_pins {
        foreach clock [get_property $pin clocks] {
            return [get_name $clock]
        }
    }
    return core_clk
}

# Budgets of the scan ports whose chains run on the clock
proc constrain_scan_ports {clock outside budget} {
    foreach port [get_ports -quiet scan_in*] {
        if {[chain_clock $port] eq $clock} {
            set_input_delay {*}$outside -max $budget $port
            set_input_delay {*}$outside -min 0 $port
        }
    }
    foreach port [get_ports -quiet scan_out*] {
        if {[chain_clock $port] eq $clock} {
            set_output_delay {*}$outside -max $budget $port
            set_output_delay {*}$outside -min 0 $port
        }
    }
}
