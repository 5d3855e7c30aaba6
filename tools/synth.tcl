lassign $argv level rtl_dir sdc_file out_dir threads
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
# Slow corner only. SLVT is left to the layout's repair, which is held to a quarter of the cells.
set liberty_files {}
foreach vt {RVT LVT} {
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/fakeregfile_128x64.lib
read_liberty $liberty_files

# Flops and clock gates stay RVT. DFFHQx4 has no scan twin, and scan flops are swapped in after
# the floorplan, so every register maps to DFFHQN.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL* SDF*
  DFFHQN*_ASAP7_75t_L ICG*_ASAP7_75t_L
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $threads

# DESIGN
# The two partitions are hardened apart, so the top sees them as black boxes.
# Modules below the level are found by name in the RTL folder.
# RTL_DEFINES (NAME=VALUE words) sets a build's defines, such as the two-lane derivative's lane count;
# without it the released levels are read exactly as before.
set rtl_files [list $rtl_dir/mru_pkg.sv $rtl_dir/$level.sv]
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
if {$level eq "mru"} {
  read_rtl -top mru -library_dir $rtl_dir -blackbox mru_slice -blackbox mru_writeback {*}$defines $rtl_files
} else {
  read_rtl -top $level -library_dir $rtl_dir {*}$defines $rtl_files
}

# Registers keep their RTL names and stay where they are equal or constant, so that the register
# check at sign-off pairs every flop. The outline is sized with them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The flow SDC sources its neighbours by SDC_FILE, and the sign-off helpers from their own folder.
set ::env(SDC_FILE) $sdc_file
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated by hand, and even those whose enable comes out constant stay.
set_dont_touch [get_cells -hierarchical *.u_cell]

synthesize -effort medium -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_check_types -violators > $out_dir/checks.rpt
write_netlist $out_dir/$level.v
