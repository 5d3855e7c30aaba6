# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the strips and channels. M8 and M9 form the mesh that the bumps feed,
# and the M9 straps are the supply pins. M9 keeps a pair every 7.2 um, so that every bump stands over
# a strap of its rail, and each strap is 2.6 um wide, 1.0 um from the next: the deck asks 1 um of
# spacing from 1 um of width on, so this is the most M9 that the pair pitch holds. M8, which carries
# no signals, takes 0.48 um straps 0.04 um apart: under 0.5 um of width the deck allows that spacing
# at any length, against 1 um for wider straps, so the mesh covers 92% of M8 instead of 67%. M7 takes
# no strap wider than 0.544 um. Over the strips and channels it has a pair every 10.8 um, placed at
# least 0.85 um from every partition edge: a strap over the slices' west pins left 517 router
# violations there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 6.08
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.6 -spacing 1.0 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition has its own M7 straps, 0.288 um wide in pairs every 1.04 um, which drop onto its M6
# supply pins. The drop analysis takes each pin's current at the pin's middle, so one VSS and one VDD
# strap stand 0.1 um either side of the partition's centre line. Narrow straps at a short pitch give
# each pin a via every 1.04 um and twice the north-south M7 of 0.544 um pairs every 2.6 um, which
# took the worst bump offset from 1.27% to 1.08%. The 0.264 um between pairs keeps one M7 track for
# the top's signals. The pair count stops the straps 0.85 um short of the east edge, as the offset
# does at the west edge, because the stripe would otherwise run on to the halo. The halo keeps the
# core's M5 and M6 straps 0.54 um clear of the partitions, where the pins leave on M4 and M6: without
# it the straps in the 3 um channel ran 0.1 um from the slices' east pins and shorted 54 of them.
foreach cell {mru_slice mru_writeback} {
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $cell] getWidth]]
  set offset [expr {fmod($width / 2 - 0.244, 1.04)}]
  while {$offset - 0.144 < 0.85} {
    set offset [expr {$offset + 1.04}]
  }
  set pairs [expr {int(($width - 0.85 - $offset - 0.632) / 1.04) + 1}]
  define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell -halo [lrepeat 4 $::env(TOP_HALO)]
  add_pdn_stripe -grid $cell -layer M7 -width 0.288 -spacing 0.2 -pitch 1.04 -offset $offset -number_of_straps $pairs
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $cell -layers {M7 M8}
}
