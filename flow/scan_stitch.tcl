set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST)
set band [ord::microns_to_dbu 5.4]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock net back through gates and buffers to its port. Returns the port and the nearest
# clock gate.
proc clock_root {net} {
  set gate ""
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gate]
}

# Removes the logic that drove a scan output before stitching (a tie cell and its buffers).
proc remove_dead_net {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "")} {
      return
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# FLOPS BY DOMAIN AND CLOCK GATE
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] domain gate
  if {$domain eq ""} {
    utl::error FLW 920 "[$inst getName] has no clock from a port"
  }
  dict lappend groups [list $domain $gate] $inst
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, at least one.
set counts [dict create]
set total 0
dict for {key insts} $groups {
  dict incr counts [lindex $key 0] [llength $insts]
  incr total [llength $insts]
}
set domains {}
dict for {domain count} $counts {
  lappend domains [list $domain $count]
}
set domains [lsort -integer -decreasing -index 1 $domains]
if {[llength $domains] > $chain_count} {
  utl::error FLW 921 "[llength $domains] clock domains need more than $chain_count chains"
}
set shares {}
set given 0
foreach entry [lrange $domains 1 end] {
  set share [expr {max(1, int(round($chain_count * [lindex $entry 1] / double($total))))}]
  lappend shares $share
  incr given $share
}
set shares [linsert $shares 0 [expr {$chain_count - $given}]]

# ORDER BY PLACE
# The flops behind one clock gate follow each other, which keeps shift hold cheap. Gate groups run
# west to east by their centre, and each group snakes through bands 5.4 um high.
set chains {}
foreach entry $domains share $shares {
  set domain [lindex $entry 0]
  set ordered_groups {}
  dict for {key insts} [dict filter $groups script {key insts} {expr {[lindex $key 0] eq $domain}}] {
    set x_sum 0
    set members {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend members [list $inst $row $along]
      incr x_sum $x
    }
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    lappend ordered_groups [list [expr {$x_sum / [llength $insts]}] [lmap member $members {lindex $member 0}]]
  }
  set flops {}
  foreach group [lsort -integer -index 0 $ordered_groups] {
    lappend flops {*}[lindex $group 1]
  }
  set count [llength $flops]
  for {set chain 0} {$chain < $share} {incr chain} {
    set first [expr {$chain * $count / $share}]
    set last [expr {($chain + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]
    # A chain must not end on a synchronizer's first stage, whose output would then leave the block.
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains [list $domain $members]
  }
}

# STITCH
set index $first_port
foreach chain $chains {
  lassign $chain domain members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName].scan_out"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_net $block $old_net
  utl::info FLW 922 "chain $index: $domain, [llength $members] flops"
  incr index
}
