set top $::env(TOP)
set stage $::env(STAGE)
set label "$stage $::env(MODE) $::env(CORNER)"
set listed 10
set problems {}

proc fail {message} {
  puts "FAIL flat timing $::label: $message"
  exit 1
}

proc need {what file} {
  if {$file eq "" || ![file exists $file]} {
    fail "no $what $file"
  }
}

# DESIGN
# Every level's own netlist, linked under the top in place of the partitions' views.
foreach lib $::env(LIB_FILES) {
  need "Liberty file" $lib
  read_liberty $lib
}
foreach netlist $::env(NETLIST_FILES) {
  need netlist $netlist
  read_verilog $netlist
}
if {[catch {link_design -hier -no_black_boxes $top} linked] || !$linked} {
  fail "the netlists do not link under $top, a module or cell is missing"
}

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    dict set copies [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {![dict size $copies]} {
  fail "$top places no partition"
}
set levels [lsort -unique [dict values $copies]]

# PARASITICS
# A partition's file serves every copy of it, read once for each under its instance path.
proc parasitics {level} {
  set variable SPEF_$level
  if {![info exists ::env($variable)]} {
    fail "no parasitics named for $level"
  }
  set file $::env($variable)
  need "parasitics of $level" $file
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    fail "$file is no SPEF"
  }
  if {$design ne $level} {
    fail "$file describes $design, not $level"
  }
  return $file
}

if {[catch {read_spef [parasitics $top]} message]} {
  fail "the parasitics of $top were not read: $message"
}
dict for {copy level} $copies {
  if {[catch {read_spef -path $copy [parasitics $level]} message]} {
    fail "the parasitics of $copy were not read: $message"
  }
}

# PARTITION PINS
# The top's wires end at the pins of the partition views that it was placed or routed against, and
# each partition's own wires start at the pins of its layout. Where the two disagree, the stitched
# nets are wrong, so the check fails.
proc read_pins {level} {
  set variable PINS_$level
  if {![info exists ::env($variable)]} {
    fail "no pin list named for $level"
  }
  need "pin list of $level" $::env($variable)
  set pins {}
  set channel [open $::env($variable)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^outline (\S+) (\S+) (\S+)$} $line -> master width height]} {
      dict set pins $master outline [list $width $height]
    } elseif {[regexp {^pin (\S+) (\S+) (\S+) (\S+)$} $line -> master name x y]} {
      dict set pins $master pins $name [list $x $y]
    }
  }
  close $channel
  return $pins
}

set top_views [read_pins $top]
foreach level $levels {
  set own [dict get [read_pins $level] $level]
  if {![dict exists $top_views $level]} {
    fail "$top was laid out with no view of $level"
  }
  set view [dict get $top_views $level]
  if {[dict get $own outline] ne [dict get $view outline]} {
    lappend problems "$level is [join [dict get $own outline] { x }] um in its layout but\
      [join [dict get $view outline] { x }] um in the view that $top was laid out against"
  }
  set moved {}
  dict for {name place} [dict get $own pins] {
    if {![dict exists $view pins $name]} {
      lappend moved "$name (absent)"
      continue
    }
    lassign $place x y
    lassign [dict get $view pins $name] view_x view_y
    if {abs($x - $view_x) > 0.005 || abs($y - $view_y) > 0.005} {
      lappend moved "$name ($x $y, view $view_x $view_y)"
    }
  }
  if {[llength $moved]} {
    lappend problems "[llength $moved] of [dict size [dict get $own pins]] pins of $level lie elsewhere in\
      the view that $top was laid out against, such as [lindex $moved 0]"
  }
}

# CONSTRAINTS
# Port delays count from the registers' mean clock arrival once the trees are built.
set propagated [expr {$stage ne "place"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC_FILE)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ANNOTATION
# Drivers with no wire in the files. Constant drivers and drivers without loads need none, and
# neither do clock nets while the clocks are ideal. All others count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set excused {constant 0 unloaded 0 "ideal clock" 0}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      lappend unannotated $name
      continue
    }
    set pin [sta::get_port_pin $port]
  }
  # An output pin that synthesis left without a net, such as a half adder's unused carry, drives nothing.
  set net [get_nets -quiet -of_objects $pin]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict incr excused constant
  } elseif {$net eq "" || ![llength [sta::net_load_pins $net]]} {
    dict incr excused unloaded
  } elseif {!$propagated && [sta::is_clock $pin]} {
    dict incr excused "ideal clock"
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] nets without parasitics, such as [lindex $unannotated 0]"
}

# TIMING
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $::copies $head]} {
    return [dict get $::copies $head]
  }
  return top
}

proc ends {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

proc worst_path {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

set worst {}
set violations {}
set total {}
foreach side {max min} {
  dict set worst $side [worst_path $side]
  set failing 0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  dict set violations $side $failing
  dict set total $side [total_negative_slack -$side]
}
if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} {
  fail "no timed path"
}

# CROSSINGS
# Paths that leave each partition, and paths from the top (its ports and its own registers) into
# each partition. The worst path to every endpoint is kept for each query, and each path is filed
# by the levels of its start and end point.
set top_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {[level_of [get_full_name $pin]] eq "top"} {
    lappend top_starts $pin
  }
}

foreach side {max min} {
  set found {}
  dict for {copy level} $copies {
    set outputs [get_pins -quiet -filter "direction == output" $copy/*]
    set inputs [get_pins -quiet -filter "direction == input" $copy/*]
    if {[llength $outputs]} {
      lappend found {*}[find_timing_paths -path_delay $side -through $outputs \
        -group_path_count 1000000 -endpoint_path_count 1]
    }
    if {[llength $inputs]} {
      lappend found {*}[find_timing_paths -path_delay $side -from $top_starts -through $inputs \
        -group_path_count 1000000 -endpoint_path_count 1]
    }
  }
  set filed {}
  foreach path $found {
    set from [level_of [get_full_name [get_property $path startpoint]]]
    set to [level_of [get_full_name [get_property $path endpoint]]]
    if {$from ne $to} {
      lappend filed [list [get_property $path slack] "$from -> $to" $path]
    }
  }
  dict set crossings $side [lsort -real -index 0 $filed]
}

proc worst_of {side kind} {
  foreach item [dict get $::crossings $side] {
    if {[lindex $item 1] eq $kind} {
      return [lindex $item 2]
    }
  }
  return ""
}

set kinds [lsort -unique [lmap item [concat [dict get $crossings max] [dict get $crossings min]] {lindex $item 1}]]
if {![llength $kinds]} {
  lappend problems "no path crosses a partition boundary"
}

# VERDICT
set setup [get_property [dict get $worst max] slack]
set hold [get_property [dict get $worst min] slack]
if {$setup < 0} {
  lappend problems [format "%d setup violations, worst %.1f ps" [dict get $violations max] $setup]
}
if {$hold < 0} {
  lappend problems [format "%d hold violations, worst %.1f ps" [dict get $violations min] $hold]
}

# SUMMARY
set lines {}
lappend lines "Flat timing of $top, $label: [llength $levels] partitions in [dict size $copies] copies,\
  [expr {$propagated ? "propagated" : "ideal"}] clocks, $::env(SDC_FILE)"
lappend lines [format "  %-34s %9s %9s %9s  %s" "" "worst ps" "TNS ps" "failing" "worst path"]
foreach side {max min} name {setup hold} {
  set path [dict get $worst $side]
  lappend lines [format "  %-34s %9.1f %9.1f %9d  %s" $name [get_property $path slack] [dict get $total $side] \
    [dict get $violations $side] [ends $path]]
}
foreach kind $kinds {
  foreach side {max min} name {setup hold} {
    set path [worst_of $side $kind]
    if {$path ne ""} {
      lappend lines [format "  %-34s %9.1f %9s %9s  %s" "$name $kind" [get_property $path slack] "" "" [ends $path]]
    }
  }
}
set excuses {}
dict for {kind count} $excused {
  if {$count} {
    lappend excuses "$count $kind"
  }
}
set line "  unannotated nets: [llength $unannotated]"
if {[llength $excuses]} {
  append line " (not counted: [join $excuses {, }])"
}
lappend lines $line
foreach problem $problems {
  lappend lines "  problem: $problem"
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
puts $report ""
foreach side {max min} name {setup hold} {
  puts $report "Worst $name paths across partition boundaries"
  foreach item [lrange [dict get $crossings $side] 0 [expr {$listed - 1}]] {
    lassign $item slack kind path
    puts $report [format "  %-34s %9.1f  %s" $kind $slack [ends $path]]
  }
  puts $report ""
}
close $report
foreach kind $kinds {
  foreach side {max min} {
    set path [worst_of $side $kind]
    if {$path ne ""} {
      report_checks -path_delay $side -through [get_property $path startpoint] -to [get_property $path endpoint] \
        -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
    }
  }
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
}
set report [open $::env(REPORT_FILE) a]
puts $report "\nUnannotated nets"
puts $report [join $unannotated \n]
close $report

puts [join $lines \n]
if {[llength $problems]} {
  puts "FAIL flat timing $label: [join $problems {; }]"
  exit 1
}
puts [format "PASS flat timing %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
