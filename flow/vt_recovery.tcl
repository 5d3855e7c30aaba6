# SLVT RECOVERY
# Each SLVT cell whose outputs keep more than VT_RECOVERY_SLACK ps of setup slack goes back to RVT,
# or to LVT where RVT would leave less than half of that. Slack is read again after every swap, so
# cells on one path share what it has to spare. Repair gives cells SLVT while the estimates still
# miss and leaves them there once the paths have slack.
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set recovery_margin $::env(VT_RECOVERY_SLACK)
set recovered {R 0 L 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [string match FILLER* $master] || [string match DECAP* $master]
      || [string match TAPCELL* $master]} {
    continue
  }
  if {[output_slack $inst] <= $recovery_margin} {
    continue
  }
  set kept 0
  foreach flavor {R L} {
    replace_cell [get_cells [$inst getName]] [regsub {_SL$} $master _$flavor]
    if {[output_slack $inst] > $recovery_margin / 2.0} {
      dict incr recovered $flavor
      set kept 1
      break
    }
  }
  if {!$kept} {
    replace_cell [get_cells [$inst getName]] $master
  }
}
utl::info FLW 932 [format "SLVT recovery: %d cells to RVT, %d to LVT, worst setup slack %.1f ps" \
  [dict get $recovered R] [dict get $recovered L] [worst_slack -max]]
