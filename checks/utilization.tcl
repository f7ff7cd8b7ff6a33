source flow/settings.tcl

set layout $::env(CHECK_DEF)
if {![file exists $layout]} {
  puts "UTILIZATION no layout at $layout"
  puts "CHECK RESULT fail (no layout)"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# AREA BY KIND
# Filler and decap cells (LEF class CORE SPACER) only fill gaps, so they stay
# out of the figure.
set kinds {cells taps macros spacers}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind spacers
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach kind $kinds {
  puts [format "UTILIZATION %-8s %7d instances %10.1f um2" $kind $count($kind) $area($kind)]
}

# FIGURE
# The target is 50%, met from 49% up: a core left emptier than that is an
# outline sized too large.
set limit 50.0
set floor 49.0
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
if {$core_area <= 0 || $count(cells) == 0} {
  puts "UTILIZATION core [format %.1f $core_area] um2 with $count(cells) standard cells"
  puts "CHECK RESULT fail (no core or no cells)"
  exit 1
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "UTILIZATION core %.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "UTILIZATION figure %.2f %% (limits %.1f to %.1f %%)" $utilization $floor $limit]
if {$utilization > $limit} {
  puts [format "CHECK RESULT fail (utilization %.2f %% above %.1f %%)" $utilization $limit]
  exit 1
}
if {$utilization < $floor} {
  puts [format "CHECK RESULT fail (utilization %.2f %% below %.1f %%)" $utilization $floor]
  exit 1
}
puts "CHECK RESULT pass"
