# Slices stack north to south, slice 0 on top, 4.224 um apart. The writeback strip stands 3.072 um
# east of them and spans the stack.
set block [ord::get_db_block]
set stack_bottom $::env(TOP_STACK_Y)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mru_slice"} {
    regexp {(\d+)$} [$inst getName] -> slice
    set location [list $::env(TOP_SLICE_X) [expr {$stack_bottom + (3 - $slice) * $::env(SLICE_PITCH)}]]
  } elseif {$master eq "mru_writeback"} {
    set location [list $::env(TOP_WRITEBACK_X) $stack_bottom]
  } else {
    continue
  }
  place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
