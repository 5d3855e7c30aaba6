# The pointer RAM stands against the north edge with its pins facing west, towards the input register
# and the sample decode, and clear of both pin edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    # 2.16 um is a whole number of rows and of M4 tracks, so the RAM's pins sit on tracks.
    set top [ord::dbu_to_microns [$core yMax]]
    set y [expr {floor(($top - $height) / 2.16) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $::env(SLICE_RAM_X) $y] -orientation R0
    $inst setPlacementStatus FIRM
  }
}
