source [file dirname [info script]]/scan_stitch.tcl

# Ports are buffered only now, so that the scan ports, which are tied off until the chains are
# stitched, get their buffers like every other port. The buffers are RVT: left to the router's
# choice they were SLVT, a third of the writeback's cells against the quarter allowed.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
