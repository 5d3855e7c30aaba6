# East strip open again
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
source [file dirname [info script]]/../post_global_place.tcl

# The partitions spend about 380 ps of scan_en's 800 ps bound in their own trees, so they take
# scan_en on a branch of their own, ahead of the top's scan flops.
set loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend loads "[$inst getName]/scan_en"
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name scan_en_partitions \
  -net_name scan_en_partitions
