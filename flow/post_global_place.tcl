# Spare modules go in ahead of the chains, so that their flops are stitched with the rest.
if {[info exists ::env(SPARE_PITCH)]} {
  source [file dirname [info script]]/spares.tcl
}
source [file dirname [info script]]/scan_stitch.tcl

# Ports are buffered only now, so that the scan ports, which are tied off until the chains are
# stitched, get their buffers like every other port. The buffers are RVT: left to the router's
# choice they were SLVT, a third of the writeback's cells against the quarter allowed.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
