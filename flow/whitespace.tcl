# A hard blockage over each RAM's keep-out holds the global placer to the rows that tapcell left.
# Soft blockages keep it out of a strip beside the RAM's pins, so that the hold buffers that every
# RAM input needs (50 ps at every corner) find room there after the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip [ord::microns_to_dbu $::env(RAM_WHITESPACE)]
set halo [ord::microns_to_dbu $::env(RAM_HALO)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
  set orientation [$inst getOrient]
  if {$orientation in {R0 MX}} {
    set x_low [expr {max([$core xMin], [$box xMin] - $halo - $strip)}]
    set x_high [expr {[$box xMin] - $halo}]
  } else {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [expr {min([$core xMax], [$box xMax] + $halo + $strip)}]
  }
  set y_low [expr {max([$core yMin], [$box yMin] - $halo)}]
  set y_high [expr {min([$core yMax], [$box yMax] + $halo)}]
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setSoft
}
