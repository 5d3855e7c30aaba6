set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins over the upper supply straps, without the rails and the signal wires.
gui::set_display_controls "Layers/*" visible false
# The top's M8 mesh covers 92% of the die, so its picture leaves M8 and M9 out (LAYERS).
set layers {M5 M6 M7 M8 M9}
if {[info exists ::env(LAYERS)]} {
  set layers $::env(LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
foreach kind {Signal Clock} {
  gui::set_display_controls "Nets/$kind" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
# Instances that HIGHLIGHT names (a pattern, such as spare_*) stand out in the first highlight colour.
if {[info exists ::env(HIGHLIGHT)]} {
  select -type Inst -name $::env(HIGHLIGHT) -highlight 0
}
# The whole die unless AREA (x0 y0 x1 y1, in microns) names a part. The longer side gets 480 pixels.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
lassign $area x0 y0 x1 y1
set width [expr {int(480.0 * min(1.0, double($x1 - $x0) / ($y1 - $y0)))}]
save_image -area $area -width $width $::env(IMAGE_FILE)
exit
