# SIMULATION OF THE CHECKS
# Four states, every flop and memory word starting unknown. Netlists run with the kit's cell models
# but without their timing, and files without a timescale take the benches' one.
# $(1) bench module, $(2) file list, $(3) include folder
simulate_rtl = $(POPPY) sim --top $(1) --timescale 1ns/1ps +incdir+$(3) -f $(2)
simulate_netlist = $(POPPY) sim --top $(1) --timescale 1ns/1ps -nospecify +incdir+$(3) -f $(2)

# A build of the RTL that sets macros, such as the two-lane derivative's lane count.
# $(1) bench module, $(2) file list, $(3) include folder, $(4) macros as NAME=VALUE
simulate_rtl_defined = $(POPPY) sim --top $(1) --timescale 1ns/1ps +incdir+$(3) $(addprefix +define+,$(4)) -f $(2)
