source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/2_4_taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor [[lindex [$block getBlockages] 0] getBBox]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_top [expr {$centre_y + round($band_height / 2 * $dbu)}]

# REGIONAL CLOCK GATES
# Each gate stands beside the trunk corridor at the corner of its region
# nearest the spine: receive and transmit at the foot, south-west and
# south-east, reassembly west of the corridor in the band, gearbox and
# splitter north of the band, west and east. The receive gate thus sits by
# the ctl_rx valid register that opens it a cycle ahead.
set offset [expr {round($gate_offset * $dbu)}]
set foot [expr {[$core yMin] + round($gate_foot * $dbu)}]
set north [expr {$band_top + round($gate_foot * $dbu)}]
set places [dict create \
  u_cg_rx      [list west $foot] \
  u_cg_tx      [list east $foot] \
  u_cg_reasm   [list west $centre_y] \
  u_cg_gearbox [list west $north] \
  u_cg_split   [list east $north]]

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} { lappend fixed [$inst getBBox] }
}

proc free {fixed x y width} {
  foreach other $fixed {
    if {[$other yMin] == $y && [$other xMin] < $x + $width && [$other xMax] > $x} { return 0 }
  }
  return 1
}

set site [expr {round($site_width * $dbu)}]
dict for {name place} $places {
  lassign $place side y
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string match "$name.*" [$candidate getName]] && [string match ICG* [[$candidate getMaster] getName]]} { set inst $candidate }
  }
  if {$inst eq ""} { error "no clock gate cell in $name" }
  set width [[$inst getMaster] getWidth]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= [$corridor xMin] && [$box xMax] >= [$corridor xMax]} { set row $candidate }
  }
  if {$row eq ""} { error "no row crosses the corridor at the place of $name" }
  set origin [[$row getBBox] xMin]
  set y [[$row getBBox] yMin]
  if {$side eq "west"} {
    set x [expr {$origin + (([$corridor xMin] - $offset - $width - $origin) / $site) * $site}]
    while {![free $fixed $x $y $width]} { incr x -$site }
  } else {
    set x [expr {$origin + (([$corridor xMax] + $offset - $origin + $site - 1) / $site) * $site}]
    while {![free $fixed $x $y $width]} { incr x $site }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend fixed [$inst getBBox]
  puts [format "GATE %s %s at %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

write_db $build/place/2_5_gates.odb
