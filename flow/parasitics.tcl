source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trunks run on M5 and M6, while the platform prices clock wires at 51 ohm/um, nearly three
# times M5's.
set_wire_rc -clock -layer M5
