# Every flop becomes the scan flop of the same drive, under the same name. Both have only QN, so the
# function stays. SI is tied to the flop's own output until the chains are stitched after global
# placement. The masters differ in their pins, so a new instance takes the place of the old one.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_R]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    [$scan_flop findITerm SI] connect $output
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::info FLW 911 "$swapped flops swapped for scan flops"
