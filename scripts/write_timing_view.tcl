foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The tree is built, so the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, and the top supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL) $::env(LIB_FILE)
