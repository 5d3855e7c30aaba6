foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The tree is built, so the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
# An outside driver is the integrator's own: a driving cell in the SDC would be counted into every
# arc from an input.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, and the top supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL) $::env(LIB_FILE)
