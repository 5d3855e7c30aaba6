# Placement-stage views of a partition for the top: a LEF that blocks every layer the partition
# uses, and a Liberty model at the slow corner with estimated wires.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
write_timing_model -library_name $::env(LEVEL) $::env(LIB_FILE)
