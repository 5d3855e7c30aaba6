# DESIGN
# The A0 database with its extracted parasitics at both corners, timed with the B0 flow SDC.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(A0_DATABASE)
read_spef -corner slow $::env(A0_SPEF)
read_spef -corner fast $::env(A0_SPEF)
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set block [ord::get_db_block]

# FROZEN PARTS
# Clock nets, the cells that drive them and the macros stay as they are.
set frozen_nets {}
set frozen_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend frozen_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend frozen_cells [[$iterm getInst] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen_cells [$inst getName]
  }
}
set frozen_nets [get_nets $frozen_nets]
set frozen_cells [get_cells [lsort -unique $frozen_cells]]
utl::info FLW 950 "[llength $frozen_nets] clock nets and [llength $frozen_cells] cells frozen"

# Worst slacks and slew violations at both corners, true if any of them misses
proc timing_summary {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_pins [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 951 [format "%s: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $label \
    $setup $hold $slew_pins]
  return [expr {$setup < 0.0 || $hold < 0.0 || $slew_pins > 0}]
}

# REPAIR ROUND
# Every placed cell is locked while the repairs run, so that they add buffers rather than move or
# resize cells. Only new cells and any cell that was resized after all may move in legalization,
# and by at most B0_MAX_MOVE um. The router takes up the nets that the round touched, and keeps
# every other wire.
proc repair_round {} {
  set block [ord::get_db_block]
  remove_fillers
  set masters [dict create]
  set places [dict create]
  set placed {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }

  set_dont_touch $::frozen_nets
  set_dont_touch $::frozen_cells
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  repair_design -slew_margin $::env(B0_SLEW_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
  if {[info exists ::env(B0_HOLD_TCL)] && $::env(B0_HOLD_TCL) ne ""} {
    source $::env(B0_HOLD_TCL)
  }
  if {[worst_slack -max] < 0.0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$::env(SETUP_REPAIR_ARGS) \
      -verbose
  }

  # Legalization
  set locked {}
  foreach inst $placed {
    set name [$inst getName]
    if {[dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
      lappend locked $inst
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement -max_displacement $::env(B0_MAX_MOVE)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  unset_dont_touch $::frozen_nets
  unset_dont_touch $::frozen_cells

  # Routing
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  check_antennas

  # Extraction
  set spef $::env(RESULTS_DIR)/5_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# ROUNDS
# The first round repairs to the margins. A round that leaves a miss at either corner is followed by
# another, at most B0_ROUNDS in all.
define_process_corner -ext_model_index 0 X
timing_summary "A0 under B0"
set round 1
repair_round
set missed [timing_summary "after round 1"]
while {$missed && $round < $::env(B0_ROUNDS)} {
  incr round
  repair_round
  set missed [timing_summary "after round $round"]
}
if {$missed} {
  utl::warn FLW 952 "$round repair rounds leave B0 misses, see the timing above"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
