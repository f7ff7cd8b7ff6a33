source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/synth.v
link_design $design
read_sdc $func_sdc

# AREA
# Every flop becomes a scan flop after this stage, so the core is sized for the
# scan netlist. Macros count by their LEF outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set db [ord::get_db]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {$flops * double([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight] / $dbu / $dbu}]

# OUTLINE
# The routed layout adds clock trees, port buffers, hold cells and repair to
# the scan netlist, so the core holds the cells at their routed size:
# core = (growth x (cells + scan) + spares + macros) / (utilization - tap share), as a
# 2:1 rectangle on whole rows (an even number, so the rails pair up) and
# sites. Where that die would exceed the outline goal, the core takes the
# largest such rectangle inside it instead.
proc outline {rows} {
  global row_height aspect macro_grid_x core_margin
  set height [expr {$rows * $row_height}]
  set width [expr {int(ceil($aspect * $height / $macro_grid_x)) * $macro_grid_x}]
  list $width $height [expr {($width + 2 * $core_margin) * ($height + 2 * $core_margin)}]
}

# Spare cells take their own area, with a cluster at every grid point.
set cluster_area 0.0
foreach cell [concat $spare_gates [lrepeat $spare_flop_count $spare_flop] $spare_tie] {
  set master [$db findMaster $cell]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set clusters [expr {[tcl::mathop::* {*}$spare_grid] + [llength $spare_regions] * [tcl::mathop::* {*}$spare_region_grid]}]
set spare_area [expr {$clusters * $cluster_area}]

set routed_area [expr {$layout_growth * ($cell_area + $scan_area) + $spare_area + $macro_area}]
set core_area [expr {$routed_area / ($utilization - $tap_share)}]
set rows [expr {2 * int(ceil(sqrt($core_area / $aspect) / $row_height / 2))}]
while {[lindex [outline $rows] 2] > $die_area_limit} { incr rows -2 }
lassign [outline $rows] core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set planned [expr {100.0 * ($routed_area + $tap_share * $core_width * $core_height) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.1f um2, scan %.1f um2 (%d flops), spares %.1f um2 (%d clusters), macros %.1f um2" $cell_area $scan_area $flops $spare_area $clusters $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um (%d rows), die %.3f x %.3f um (%.0f um2)" $core_width $core_height $rows $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "FLOORPLAN routed cells and macros expected at %.1f %% of the core" $planned]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/place/2_1_floorplan.odb
