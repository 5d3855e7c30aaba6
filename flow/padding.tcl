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
