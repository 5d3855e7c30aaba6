# The east strip is closed to the global placer, which sees no wall in the writeback: a cell put
# there reaches the west only round the end of the strip, since the writeback blocks M1 to M6 and
# M7 runs north to south. The blockage goes again before the ports are buffered.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mru_writeback"} {
    set east_edge [expr {[[$inst getBBox] xMax] + [ord::microns_to_dbu $::env(TOP_HALO)]}]
    odb::dbBlockage_create $block $east_edge [$core yMin] [$core xMax] [$core yMax]
  }
}
