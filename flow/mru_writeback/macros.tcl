# The two mask RAMs stand one above the other against the east core edge, centred on the channel
# between slices 1 and 2, where the tag enters and the counts of all four quarters meet. Their pins
# face west, towards the merge logic, and the strip's west edge, which faces the slices, stays clear.
source [file dirname [info script]]/../ram_grid.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}

# The RAM of the low half (pixels 0 to 31) goes south.
set rams [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $rams]
set y $::env(WRITEBACK_RAM_Y)
foreach ram $rams {
  set master [$ram getMaster]
  set east [expr {[ord::dbu_to_microns [$core xMax]] - [ord::dbu_to_microns [$master getWidth]]}]
  set x [ram_x_between_tracks $master $east R0]
  if {$x > $east} {
    set x [ram_x_between_tracks $master [expr {$east - 0.048}] R0]
  }
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0
  $ram setPlacementStatus FIRM
  set y [expr {$y + $::env(WRITEBACK_RAM_PITCH)}]
}
