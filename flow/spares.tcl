source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/3_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# KEEP-OUTS
# No cluster goes on a macro, its halo and a margin, or into the corridor.
set keep_outs {}
set margin [expr {round(($macro_halo + 2.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

proc kept_out {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# CLUSTER POINTS
# An even grid over the whole core, then a denser one over the middle of
# each control region, taken as the 10th to 90th percentile box of the flops
# behind its regional clock gate.
proc grid_points {x0 y0 x1 y1 columns rows} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($x1 - $x0) * ($column + 0.5) / $columns)}]
      set y [expr {round($y0 + ($y1 - $y0) * ($row + 0.5) / $rows)}]
      if {![kept_out $x $y]} { lappend points [list $x $y] }
    }
  }
  return $points
}

lassign $spare_grid columns rows
set points [grid_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] $columns $rows]
set even_count [llength $points]

lassign $spare_region_grid columns rows
foreach region $spare_regions {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match "$region.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { set gate $inst }
  }
  if {$gate eq ""} { error "no regional clock gate in $region" }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  set region_points [grid_points [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $columns $rows]
  puts [format "SPARE region %s: %d sinks, box %.1f %.1f to %.1f %.1f um, %d clusters" $region [llength $xs] \
    [expr {[lindex $xs $low] / double($dbu)}] [expr {[lindex $ys $low] / double($dbu)}] \
    [expr {[lindex $xs $high] / double($dbu)}] [expr {[lindex $ys $high] / double($dbu)}] [llength $region_points]]
  set points [concat $points $region_points]
}

# NEIGHBOUR CLOCKS
# A spare flop takes the clock net of the nearest flop, so that the tree
# builder hangs it on a leaf of the same tree as its neighbours.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [[$inst findITerm CLK] getNet]]
  }
}

proc nearest_clock {x y} {
  set best ""
  set best_distance 0
  foreach flop $::flops {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# CLUSTERS
# Every input is tied low by the cluster's own tie cell. Gate outputs stay
# open; a flop's output feeds only its scan chain, and its SE joins scan_en.
# Gates are kept from repair, flops left free for the tree builder.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
set flop_master [$db findMaster $spare_flop]
set spare_area 0.0
set spare_count 0
set clocks [dict create]
set cluster 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L] connect $low
  set members [list $tie]

  set index 0
  foreach cell $spare_gates {
    set master [$db findMaster $cell]
    set kind [string tolower [lindex [split $cell _] 0]]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    $inst setDoNotTouch 1
    lappend members $inst
    incr index
  }

  set clock [nearest_clock $x $y]
  dict incr clocks [$clock getName]
  for {set flop 0} {$flop < $spare_flop_count} {incr flop} {
    set inst [odb::dbInst_create $block $flop_master "spare_${cluster}_flop_$flop"]
    set output [odb::dbNet_create $block "spare_${cluster}_flop_${flop}_qn"]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm QN] connect $output
    [$inst findITerm SI] connect $output
    lappend members $inst
  }

  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  incr cluster
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "SPARE %d clusters (%d on the even grid), %d cells, %.1f um2, %.2f %% of the cell area" \
  $cluster $even_count $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}]]

dict for {name count} $clocks { puts "SPARE clock $name: $count clusters" }

write_db $build/place/3_1_spares.odb
