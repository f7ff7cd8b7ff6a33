source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/2_3_pins.odb

# TAPS
# The rows are cut around the macros with a halo, which is also the macros'
# keep-out for standard cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces in the macro channels are too short for tapcell, which leaves
# them bare. Each such piece gets a tap at its west end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend taps [$inst getBBox] }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} { set covered 1; break }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $tap_master "TAP_short_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
}
puts "TAPS added $added in short rows"

# Taps that fall in the trunk corridor move out to its west edge, or to its
# east edge where a tap already stands there. The corridor is narrower than
# the tap distance, so the cover is kept.
set tap_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend tap_insts $inst }
}
set moved 0
foreach blockage [$block getBlockages] {
  set corridor [$blockage getBBox]
  foreach inst $tap_insts {
    set box [$inst getBBox]
    if {[$box xMax] <= [$corridor xMin] || [$box xMin] >= [$corridor xMax]} continue
    set width [expr {[$box xMax] - [$box xMin]}]
    set west [expr {[$corridor xMin] - $width}]
    set east [$corridor xMax]
    set x $west
    foreach other $tap_insts {
      if {$other eq $inst} continue
      set theirs [$other getBBox]
      if {[$theirs yMin] == [$box yMin] && [$theirs xMin] < $west + $width && [$theirs xMax] > $west} { set x $east; break }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr moved
  }
}
puts "TAPS moved $moved out of the trunk corridor"

write_db $build/place/2_4_taps.odb
