foreach name {LEVEL LIB_FILES ODB_FILE SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "FAIL path classes: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)

proc fail {message} {
  puts "FAIL path classes $::level: $message"
  exit 1
}

# PATH CLASSES
# A path belongs to the first class, in the order given, that takes both its startpoint and its
# endpoint. Each class lists pairs of start and end selections, and a selection is one of
#   ports PATTERN...   input ports at the start, output ports at the end
#   cells PATTERN...   registers, macros, partitions and clock gates
#   clock CLOCK        registers on that clock and no other
#   any
# Every pattern must match something, so that a renamed register stops the run.
set classes {
  mru_slice {
    scan_enable {{ports scan_en} any}
    scan_ports {{ports scan_in*} any any {ports scan_out*}}
    in_data {{ports in_data*} any}
    control_inputs {{ports hold_load start start_* core_reset} any}
    fill_inputs {{ports fill_* fabric_reset} any}
    ram_read {{cells u_pointer_ram.u_macro} any}
    fragment_select {{cells fragment_c2*} {cells sample_low_c3* sample_high_c3*}}
    resolve_reduce {{cells sample_low_c3* sample_high_c3*} {cells sum_c4* carry_c4* low_carry_c4*}}
    resolve_round {{cells sum_c4* carry_c4* low_carry_c4*} {cells groups*data*}}
    out_ports {any {ports out_*}}
    core_other {{clock core_clk} any}
    fabric_other {{clock fabric_clk} any}
    rest {any any}
  }
  mru_writeback {
    scan_enable {{ports scan_en} any}
    scan_ports {{ports scan_in*} any any {ports scan_out*}}
    slice_inputs {{ports slice_*} any}
    tag_inputs {{ports tag_* core_reset} any}
    stream_outputs {any {ports color_out_* pointer_out_* mask_out_*}}
    merge_loop {
      {cells u_mask.u_*.entry_* u_mask.u_*.bypass* u_mask.u_*.capture* u_mask.u_*.line_clear*
        u_mask.u_*.stored_valid*}
      {cells u_mask.u_*.entry_* u_mask.u_*.grew*}
    }
    mask_ram {{cells u_mask.u_*.u_ram.u_macro} any any {cells u_mask.u_*.u_ram.u_macro}}
    core_other {{clock core_clk} any}
    rest {any any}
  }
  mru {
    scan_enable {{ports scan_en} any}
    scan_ports {{ports scan_in*} any any {ports scan_out*}}
    color_in_to_slices {{ports color_in_*} {cells u_slice*}}
    ingress_to_slices {{cells u_ingress.*} {cells u_slice*}}
    ingress_to_writeback {{ports color_in_*} {cells u_writeback} {cells u_ingress.*} {cells u_writeback}}
    ingress_other {{ports color_in_*} any {cells u_ingress.*} any}
    fill_gate_enable {{ports pointer_fill_*} {cells u_fill_side.u_fill_data_gate.*}}
    fill_inputs {{ports pointer_fill_*} any}
    fill_to_slices {{cells u_fill_side.*} {cells u_slice*}}
    fill_outputs {any {ports pointer_fill_link_up pointer_fill_credit}}
    credit_inputs {{ports color_out_credit pointer_out_credit mask_out_credit} any}
    stream_outputs {any {ports color_out_* pointer_out_* mask_out_*}}
    slices_to_writeback {{cells u_slice*} {cells u_writeback}}
    to_partitions {any {cells u_slice* u_writeback}}
    from_partitions {{cells u_slice* u_writeback} any}
    reset_inputs {{ports core_rst_n fabric_rst_n} any}
    crossings {{clock core_clk} {clock fabric_clk} {clock fabric_clk} {clock core_clk}}
    core_other {{clock core_clk} any}
    fabric_other {{clock fabric_clk} any}
    rest {any any}
  }
}
if {![dict exists $classes $level]} {
  fail "LEVEL is one of [join [dict keys $classes] {, }]"
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(ODB_FILE)]} {
  fail "no database $::env(ODB_FILE)"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(ODB_FILE) holds [$block getName]"
}

# A macro or partition without a timing view would lose its paths without a word.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
    fail "no timing view of $master ([$inst getName])"
  }
}

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    fail "no parasitics $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {![file exists $::env(SDC_FILE)]} {
  fail "no constraints $::env(SDC_FILE)"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# STARTS AND ENDS
# Keys carry the kind, since a port and a register may share a name.
set starts {}
set ends {}
foreach port [all_inputs -no_clocks] {
  dict set starts "port [get_full_name $port]" $port
}
foreach port [all_outputs] {
  dict set ends "port [get_full_name $port]" $port
}
foreach cell [all_registers -cells] {
  dict set starts "cell [get_full_name $cell]" $cell
  dict set ends "cell [get_full_name $cell]" $cell
}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
  dict set ends "cell [get_full_name $cell]" $cell
}

set clocked {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict lappend clocked "cell [get_full_name $cell]" [get_name $clock]
  }
}

# Keys of one side that a selection takes, as a dict, or "any"
proc select {class side selection} {
  set pool [expr {$side eq "start" ? $::starts : $::ends}]
  set rest [lassign $selection kind]
  if {$kind eq "any"} {
    return any
  }
  set taken {}
  switch $kind {
    ports - cells {
      set prefix [string range $kind 0 end-1]
      foreach pattern $rest {
        set found 0
        foreach key [dict keys $pool "$prefix *"] {
          if {[string match $pattern [string range $key [string length $prefix]+1 end]]} {
            dict set taken $key 1
            set found 1
          }
        }
        if {!$found} {
          fail "$class: no $side $kind match $pattern"
        }
      }
    }
    clock {
      foreach key [dict keys $pool "cell *"] {
        if {[dict exists $::clocked $key] && [lsort -unique [dict get $::clocked $key]] eq $rest} {
          dict set taken $key 1
        }
      }
      if {![dict size $taken]} {
        fail "$class: no $side register on $rest alone"
      }
    }
    default {
      fail "$class: unknown selection $selection"
    }
  }
  return $taken
}

set areas {}
foreach {class pairs} [dict get $classes $level] {
  foreach {from to} $pairs {
    lappend areas [list $class [select $class start $from] [select $class end $to]]
  }
}

# WORST PATH OF EACH CLASS
# The starts of an area are grouped by the earlier areas that also hold them, and each group is
# timed to the ends that none of those areas holds. No path is then counted twice.
proc worst_path {from to} {
  set options {}
  if {$from ne "any"} {
    lappend options -from [lmap key $from {dict get $::starts $key}]
  }
  if {$to ne "any"} {
    lappend options -to [lmap key $to {dict get $::ends $key}]
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack > 1e20} {
      continue
    }
    set slack [expr {$slack * $::to_ps}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set clock [expr {[$path is_path_delay] ? "max_delay" : [get_name [get_property $path endpoint_clock]]}]
      set worst [list $slack $clock [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set results {}
set index 0
foreach area $areas {
  lassign $area class from to
  set groups {}
  foreach key [expr {$from eq "any" ? [dict keys $starts] : [dict keys $from]}] {
    set earlier {}
    for {set other 0} {$other < $index} {incr other} {
      set other_from [lindex $areas $other 1]
      if {$other_from eq "any" || [dict exists $other_from $key]} {
        lappend earlier $other
      }
    }
    dict lappend groups $earlier $key
  }
  dict for {earlier keys} $groups {
    set excluded {}
    set excluded_all 0
    foreach other $earlier {
      set other_to [lindex $areas $other 2]
      if {$other_to eq "any"} {
        set excluded_all 1
        break
      }
      set excluded [dict merge $excluded $other_to]
    }
    if {$excluded_all} {
      continue
    }
    if {![dict size $excluded]} {
      set targets [expr {$to eq "any" ? "any" : [dict keys $to]}]
    } else {
      set targets {}
      foreach key [expr {$to eq "any" ? [dict keys $ends] : [dict keys $to]}] {
        if {![dict exists $excluded $key]} {
          lappend targets $key
        }
      }
      if {![llength $targets]} {
        continue
      }
    }
    set sources $keys
    if {$from eq "any" && ![llength $earlier]} {
      set sources any
    }
    set path [worst_path $sources $targets]
    if {$path ne "" && (![dict exists $results $class] || [lindex $path 0] < [lindex [dict get $results $class] 0])} {
      dict set results $class $path
    }
  }
  incr index
}

# REPORT
set lines {}
set worst ""
foreach class [dict keys [dict get $classes $level]] {
  if {![dict exists $results $class]} {
    lappend lines [format "%-22s %-10s %9s" $class - none]
    continue
  }
  lassign [dict get $results $class] slack clock start end
  lappend lines [format "%-22s %-10s %9.1f  %s -> %s" $class $clock $slack $start $end]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  fail "no class has a constrained path"
}
set setup [expr {[worst_slack -max] * $to_ps}]
lappend lines [format "worst of the classes %.1f ps, worst setup slack %.1f ps" $worst $setup]
puts [join $lines \n]
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set channel [open $::env(REPORT_FILE) w]
  puts $channel [join $lines \n]
  close $channel
}

# A path outside every class would leave the level's worst slack unreported.
if {abs($worst - $setup) > 0.05} {
  fail [format "the worst setup path (%.1f ps) is in no class" $setup]
}
