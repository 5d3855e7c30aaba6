# Spare modules for metal-only ECOs, on a staggered grid over the core or over the strips that
# SPARE_REGIONS names. Each module is one fixed mix of RVT gates with tie cells for their inputs and,
# where SPARE_FLOPS is set, scan flops on the core clock. Outputs stay open.
set block [ord::get_db_block]
set db [ord::get_db]
set pitch $::env(SPARE_PITCH)
set flop_count [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : 0}]
set margin [ord::microns_to_dbu 0.5]

# MODULE MIX
# Rows of the module from the bottom, each a list of masters. Inputs of the gates are tied low.
set gate_rows {
  {XOR2x1 AOI22x1 OAI22x1 AOI21x1 OAI21x1}
  {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 TIEHIx1 TIELOx1}
}
set flop_row {}
if {$flop_count > 0} {
  set flop_row [lrepeat $flop_count SDFHx1]
}

# REGIONS
set core [$block getCoreArea]
if {[info exists ::env(SPARE_REGIONS)] && $::env(SPARE_REGIONS) ne ""} {
  set regions {}
  foreach {x1 y1 x2 y2} $::env(SPARE_REGIONS) {
    lappend regions [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  }
} else {
  set regions [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

# Macros and partitions, with their halo, take no module.
set blocked {}
set halo [ord::microns_to_dbu [expr {[info exists ::env(RAM_HALO)] ? $::env(RAM_HALO) : 0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc width_of {row} {
  set width 0
  foreach name $row {
    incr width [[[ord::get_db] findMaster ${name}_ASAP7_75t_R] getWidth]
  }
  return $width
}

set rows $gate_rows
if {[llength $flop_row] > 0} {
  set rows [linsert $rows 0 $flop_row]
}
set module_width [tcl::mathfunc::max {*}[lmap row $rows {width_of $row}]]
set row_height [[$db findMaster INVx1_ASAP7_75t_R] getHeight]
set module_height [expr {[llength $rows] * $row_height}]

# A point of the grid moves out of a blocked box to the nearer side that lies in its region.
proc clear_of_blocks {x y region blocked half_width half_height margin} {
  lassign $region rx1 ry1 rx2 ry2
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    if {$x + $half_width <= $bx1 || $x - $half_width >= $bx2 || $y + $half_height <= $by1 || $y - $half_height >= $by2} {
      continue
    }
    set left [expr {$bx1 - $half_width - $margin}]
    set right [expr {$bx2 + $half_width + $margin}]
    set choices {}
    if {$left - $half_width >= $rx1} {
      lappend choices [list [expr {$x - $left}] $left]
    }
    if {$right + $half_width <= $rx2} {
      lappend choices [list [expr {$right - $x}] $right]
    }
    if {[llength $choices] == 0} {
      return ""
    }
    set x [lindex [lsort -integer -index 0 $choices] 0 1]
  }
  return $x
}

# GRID
# Points lie on rows SPARE_PITCH apart, 2 * SPARE_PITCH apart along each row and offset by half that
# on every other row, so that no point of a region is farther than SPARE_PITCH (Manhattan) from one.
# A region narrower than SPARE_PITCH takes one column of points down its middle, spaced so that
# its corners too are within SPARE_PITCH of a module.
set step [ord::microns_to_dbu $pitch]
set points {}
foreach region $regions {
  lassign $region x1 y1 x2 y2
  set half_width [expr {$module_width / 2}]
  set half_height [expr {$module_height / 2}]
  set columns [expr {max(1, int(ceil(double($x2 - $x1) / (2 * $step))))}]
  if {$x2 - $x1 < $step} {
    set spacing [expr {2 * ($step - max(0, ($x2 - $x1) / 2 - $half_width))}]
    set lines [expr {max(1, int(ceil(double($y2 - $y1) / $spacing)))}]
    set dy [expr {double($y2 - $y1) / $lines}]
    for {set line 0} {$line < $lines} {incr line} {
      lappend points [list [expr {($x1 + $x2) / 2}] [expr {int($y1 + ($line + 0.5) * $dy)}]]
    }
    continue
  }
  set lines [expr {max(1, int(ceil(double($y2 - $y1) / $step)))}]
  set dx [expr {double($x2 - $x1) / $columns}]
  set dy [expr {double($y2 - $y1) / $lines}]
  for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {int($y1 + $line * $dy)}]
    set y [expr {min(max($y, $y1 + $half_height + $margin), $y2 - $half_height - $margin)}]
    set shift [expr {$line % 2 ? 0.5 : 0.0}]
    set count [expr {$line % 2 ? $columns : $columns + 1}]
    for {set column 0} {$column < $count} {incr column} {
      set x [expr {int($x1 + ($column + $shift) * $dx)}]
      set x [expr {min(max($x, $x1 + $half_width + $margin), $x2 - $half_width - $margin)}]
      set x [clear_of_blocks $x $y $region $blocked $half_width $half_height $margin]
      if {$x ne ""} {
        lappend points [list $x $y]
      }
    }
  }
}

# MODULES
# The flops sit on the ungated core clock with D tied low, so they are sinks of the tree and shift
# with their chain, and hold 0 in functional mode. Behind a clock gate of their own with its enable
# tied low, sign-off's timing saw them unclocked in both modes and its equivalence check could not
# decide their next state. The chains are stitched after this hook.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [$block findNet scan_en]

# Each module stands on legal sites of consecutive rows, clear of taps, macros and other modules,
# and is FIRM: legalization moves the logic around it and never pulls a module apart, which in a
# crowded strip had left a gate 50 um from its tie cell.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# The rows of the core by their lower edge
set core_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend core_rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $core_rows]]

# A span of the given width on the row nearest to x that no obstacle covers, as {x row}, or empty
proc free_span {row x width obstacles} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {$origin + (($x - $origin) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]
          && ![overlaps $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax] $obstacles]} {
        return $candidate
      }
    }
  }
  return ""
}

set spares {}
set index 0
foreach point $points {
  lassign $point cx cy
  set prefix [format "spare_%02d" $index]

  # The lowest row of the module, so that the module's middle is nearest to the point
  set first ""
  foreach row_y $row_ys {
    if {$first eq "" || abs($row_y + $module_height / 2 - $cy) < abs($first + $module_height / 2 - $cy)} {
      set position [lsearch -exact $row_ys $row_y]
      if {$position + [llength $rows] <= [llength $row_ys]} {
        set first $row_y
      }
    }
  }
  set position [lsearch -exact $row_ys $first]
  set places {}
  foreach row $rows {
    set row_y [lindex $row_ys $position]
    set core_row ""
    foreach candidate [dict get $core_rows $row_y] {
      set box [$candidate getBBox]
      if {$cx >= [$box xMin] && $cx <= [$box xMax]} {
        set core_row $candidate
      }
    }
    if {$core_row eq ""} {
      set core_row [lindex [dict get $core_rows $row_y] 0]
    }
    set width [width_of $row]
    set x [free_span $core_row [expr {$cx - $width / 2}] $width $obstacles]
    if {$x eq ""} {
      utl::error FLW 961 "no room for the spare module at [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]"
    }
    lappend places [list $x $row_y [$core_row getOrient]]
    lappend obstacles [list $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]]
    incr position
  }

  set insts {}
  foreach row $rows place $places {
    lassign $place x y orient
    set count 0
    foreach name $row {
      set master [$db findMaster ${name}_ASAP7_75t_R]
      if {[string match SDFH* $name]} {
        set inst_name "${prefix}_flop_$count"
        incr count
      } else {
        set inst_name "${prefix}_[string tolower $name]"
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set insts $name$inst_name $inst
      incr x [$master getWidth]
    }
  }

  set tie_high [odb::dbNet_create $block "${prefix}_high"]
  set tie_low [odb::dbNet_create $block "${prefix}_low"]
  dict for {key inst} $insts {
    set master_name [[$inst getMaster] getName]
    if {[string match TIEHI* $master_name]} {
      [$inst findITerm H] connect $tie_high
      continue
    }
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $tie_low
      continue
    }
    if {[string match SDFH* $master_name]} {
      [$inst findITerm D] connect $tie_low
      [$inst findITerm SE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_low
      }
    }
  }
  dict for {key inst} $insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] connect $clock_net
    }
  }

  # Repair and resizing leave the gates and ties alone. The flops stay free, because the tree
  # builder stops on a clock sink that may not be touched.
  dict for {key inst} $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1
  incr index
}
global_connect

set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
utl::info FLW 960 [format "%d spare modules of %d cells, %.1f um2, on a grid of %.1f um" $index \
  [llength [join $rows]] \
  [expr {$area / double([ord::microns_to_dbu 1]) ** 2}] $pitch]
