source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/2_7_scan.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# CHECKS
# The flow stops here on an unconstrained endpoint, a macro out of place or a
# cell whose supply pin has no net.
if {![check_setup -verbose]} { error "timing constraints leave endpoints or inputs unconstrained" }

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "LOCKED"} { error "macro [$inst getName] is not locked in place" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    set theirs [$other getBBox]
    if {[$box xMin] < [$theirs xMax] && [$theirs xMin] < [$box xMax] && [$box yMin] < [$theirs yMax] && [$theirs yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net" }
  }
}
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

write_db $build/place/3_1_global.odb
