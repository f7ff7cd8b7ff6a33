source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/2_6_pdn.odb

# SCAN FLOPS
# Each DFFHQNx<n> becomes the SDFHx<n> of the same flavour, which keeps the
# name, D, CLK and QN (both store D and drive its complement), so the netlist
# still matches the RTL with scan_en low. SE joins scan_en. Until the chains
# are stitched after global placement, SI reads the flop's own QN, which keeps
# it out of every timing path but its own.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_$flavour]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN swapped $swapped flops"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { error "flop [$inst getName] has no scan twin" }
}
global_connect

write_db $build/place/2_7_scan.odb
