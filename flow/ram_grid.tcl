# The RAMs' pins sit in one column at the pin edge, 0.144 um apart and beside the RAM's own M4 supply
# stripes. With an M5 track over their centres the router reaches them from above, and the vias on
# neighbouring pins collide: the slice's first routes left 349 violations along that column. This
# returns the x nearest to the one given at which the pin centres lie midway between two M5 tracks,
# so that the pins are reached on M4 from the side.
proc ram_x_between_tracks {master x orientation} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [[lindex [$mterm getMPins] 0] getBBox]
      break
    }
  }
  set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$orientation in {MY R180}} {
    set pin_centre [expr {[$master getWidth] - $pin_centre}]
  }
  set wanted [expr {[ord::microns_to_dbu $x] + $pin_centre - $origin - $step / 2}]
  set track [expr {round(double($wanted) / $step)}]
  return [ord::dbu_to_microns [expr {$origin + $step / 2 + $track * $step - $pin_centre}]]
}
