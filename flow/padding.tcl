# Port buffers keep four free sites on each side for the hold and slew buffers of later repairs.
set names {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
}
if {[llength $names] > 0} {
  set_placement_padding -instances [get_cells $names] -left 4 -right 4
}

# Spare modules stand abutted and FIRM. With instance padding set, the legalizer's check would
# otherwise fail them against each other.
set spares [get_cells -quiet spare_*]
if {[llength $spares] > 0} {
  set_placement_padding -instances $spares -left 0 -right 0
}
