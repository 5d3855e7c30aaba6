# The pointer RAM stands against the north edge with its pins facing west, towards the input register
# and the sample decode, and clear of both pin edges.
source [file dirname [info script]]/../ram_grid.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    # 2.16 um is a whole number of rows and of M4 tracks, so the RAM's pins sit on tracks.
    set top [ord::dbu_to_microns [$core yMax]]
    set y [expr {floor(($top - $height) / 2.16) * 2.16}]
    set x [ram_x_between_tracks [$inst getMaster] $::env(SLICE_RAM_X) R0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
  }
}
