# RAM CLOCK PINS
# The tree builder would give the RAMs a tree of their own, clocked well apart from the registers that
# they exchange data with. Their clock pins leave the clock nets while the tree is built, and
# post_cts.tcl puts them back on the register tree.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    lappend ::ram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
