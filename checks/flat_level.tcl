set level $::env(LEVEL)

proc fail {message} {
  puts "FAIL flat timing $::level: $message"
  exit 1
}

# DESIGN
if {[info exists ::env(SPEF_FILE)]} {
  foreach lib $::env(LIB_FILES) {
    if {![file exists $lib]} {
      fail "no Liberty file $lib"
    }
    read_liberty $lib
  }
}
if {![file exists $::env(ODB_FILE)]} {
  fail "no database $::env(ODB_FILE)"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(ODB_FILE) holds [$block getName], not $level"
}

# PARASITICS FROM PLACEMENT
# Only a placed level gets them here. The estimate skips ideal clock nets and tie nets, which the
# flat check accounts for.
if {[info exists ::env(SPEF_FILE)]} {
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
  if {![file exists $::env(SPEF_FILE)]} {
    fail "the estimate wrote no $::env(SPEF_FILE)"
  }
}

# PINS
# The level's own pins, and those of every block it places as the view that it was placed against.
# Positions are pin centres from the block's lower left corner, in microns. Supply pins carry no
# timing and are left out.
proc centre {boxes} {
  set left [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
  set bottom [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
  set right [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
  set top [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
  format "%.3f %.3f" [ord::dbu_to_microns [expr {($left + $right) / 2}]] \
    [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]
}

set channel [open $::env(PINS_FILE) w]
set die [$block getDieArea]
puts $channel [format "outline %s %.3f %.3f" $level [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$term getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes]} {
    puts $channel "pin $level [$term getName] [centre $boxes]"
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    puts $channel [format "outline %s %.3f %.3f" $name [ord::dbu_to_microns [$master getWidth]] \
      [ord::dbu_to_microns [$master getHeight]]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if {[llength $boxes]} {
        puts $channel "pin $name [$mterm getName] [centre $boxes]"
      }
    }
  }
}
close $channel
puts "PASS flat timing $level: pins in $::env(PINS_FILE)"
