source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# RING MACROS
# Two facing pairs in the west half, centred on the NoC band. The pins are on
# the macro's west edge, so the western macro of each pair is mirrored (MY) to
# face the channel.
set rings [macros_of $block $ring_macro]
if {[llength $rings] != 4} { error "expected four $ring_macro instances, found [llength $rings]" }
set ring_master [[lindex $rings 0] getMaster]
set ring_width [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set ring_y [snap [expr {$centre_y - $ring_height / 2}] $macro_grid_y]

set x [snap [expr {$core_x0 + $west_strip}] $macro_grid_x]
foreach {west east} $rings {
  place_macro -macro_name [$west getName] -location [list $x $ring_y] -orientation MY
  set x [snap [expr {$x + $ring_width + $pair_channel}] $macro_grid_x]
  place_macro -macro_name [$east getName] -location [list $x $ring_y] -orientation R0
  set x [snap [expr {$x + $ring_width + $pair_gap}] $macro_grid_x]
}

# WRITE BUFFER MACROS
# Facing each other across a channel in the east half, inside the band, the
# pair centred between the corridor and the east edge.
set buffers [macros_of $block $buffer_macro]
if {[llength $buffers] != 2} { error "expected two $buffer_macro instances, found [llength $buffers]" }
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set buffer_y [snap [expr {$centre_y - $buffer_height / 2}] $macro_grid_y]
set pair_width [expr {2 * $buffer_width + $buffer_channel}]
set x [snap [expr {($centre_x + $core_x1) / 2 - $pair_width / 2}] $macro_grid_x]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $x $buffer_y] -orientation MY
set x [snap [expr {$x + $buffer_width + $buffer_channel}] $macro_grid_x]
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $x $buffer_y] -orientation R0

foreach inst [concat $rings $buffers] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "MACRO %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# TRUNK CORRIDOR
# The clock spine runs north from the south pins on the centre line. A hard
# placement blockage keeps logic out, and the trunk buffers are placed into it
# by hand at the clock tree stage.
set corridor_x0 [snap [expr {$centre_x - $corridor_width / 2}] $site_width]
set corridor_x1 [snap [expr {$centre_x + $corridor_width / 2}] $site_width]
odb::dbBlockage_create $block \
  [expr {round($corridor_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($corridor_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]

write_db $build/place/2_2_macros.odb
