foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/$report_db
read_sdc $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $build/place/$report_name.txt w]

# SLACK BY PATH GROUP
# One group for each capturing clock, and one for the set_max_delay bounds.
# Before the tree, hold is read with ideal clocks and only shows what the tree
# will have to keep.
proc group_slacks {text} {
  set found {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} { dict lappend found $group $slack }
  }
  return $found
}
with_output_to_variable worst { report_checks -path_delay max -group_path_count 1 -format end -digits 1 }
with_output_to_variable failing { report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 }
set failing [group_slacks $failing]
dict for {group slacks} [group_slacks $worst] {
  set violators [expr {[dict exists $failing $group] ? [dict get $failing $group] : {}}]
  set total [expr {[llength $violators] ? [tcl::mathop::+ {*}$violators] : 0.0}]
  puts $report [format "REPORT setup %-10s wns %8.1f ps  tns %10.1f ps  failing %d" [string map {" " _} $group] \
    [lindex $slacks 0] $total [llength $violators]]
}
puts $report [format "REPORT hold   all        wns %8.1f ps" [worst_slack -min]]

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
  }
}
puts $report [format "REPORT cells %d  cell_area %.1f um2  utilization %.1f %%" $cells $cell_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "REPORT flavours LVT %d  RVT %d  SLVT %d (%.1f %%)" [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $report

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/place/${report_name}_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/place/${report_name}_paths.txt

set file [open $build/place/$report_name.txt]
puts -nonewline [read $file]
close $file
