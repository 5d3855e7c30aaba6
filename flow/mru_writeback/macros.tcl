# The two mask RAMs stand side by side in the strip's south extension, flush with the west and east
# core edges, their pins facing each other across the merge logic. 2.16 um is a whole number of rows
# and of M4 tracks, so their pins sit on tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
# The RAM of the low half (pixels 0 to 31) goes west.
set rams [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set y 2.16
set west_x [ord::dbu_to_microns [$core xMin]]
set width [ord::dbu_to_microns [[[lindex $rams 1] getMaster] getWidth]]
set east_x [expr {floor(([ord::dbu_to_microns [$core xMax]] - $width) / $site) * $site}]
place_macro -macro_name [[lindex $rams 0] getName] -location [list $west_x $y] -orientation MY
place_macro -macro_name [[lindex $rams 1] getName] -location [list $east_x $y] -orientation R0
foreach ram $rams {
  $ram setPlacementStatus FIRM
}
