lassign $argv rtl_dir drill_module wrapper_file out_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The RVT cells of the spare modules are the only ones allowed. The patch's registers map to
# DFFHQNx1, whose pins a spare SDFHx1 has with its scan pins beside them.
read_liberty [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
set spare_cells {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1
  DFFHQNx1 TIEHIx1 TIELOx1}
set_dont_use *
unset_dont_use [lmap cell $spare_cells {string cat $cell _ASAP7_75t_R}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
read_rtl -top eco_patch [list $rtl_dir/mru_pkg.sv $rtl_dir/$drill_module.sv $wrapper_file]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -goal area
report_cell_usage -flat
write_netlist $out_file
