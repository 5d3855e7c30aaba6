# The two mask RAMs stand one above the other in the strip's south extension, against the west core
# edge, where the strip has no pins. Their pins face east, towards the merge logic and the mask
# stream's pins. 2.16 um is a whole number of rows and of M4 tracks, so their pins sit on tracks.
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
set y 2.16
foreach ram $rams {
  set x [ram_x_between_tracks [$ram getMaster] [ord::dbu_to_microns [$core xMin]] MY]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation MY
  $ram setPlacementStatus FIRM
  set height [ord::dbu_to_microns [[$ram getMaster] getHeight]]
  set y [expr {ceil(($y + $height) / 2.16) * 2.16}]
}
