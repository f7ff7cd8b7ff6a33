set file [open [lindex $argv 0]]
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 buffers 0 ties 0 LVT 0 RVT 0 SLVT 0]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell] && ![regexp {^\s*(\w+)\s+\S+\s*\(\.} $line -> cell]} continue
  if {$cell in {module input output wire assign}} continue
  dict incr counts cells
  if {[string match fakeram* $cell]} { dict incr counts macros; continue }
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops }
  if {[string match ICG* $cell]} { dict incr counts clock_gates }
  if {[string match BUF* $cell]} { dict incr counts buffers }
  if {[string match TIE* $cell]} { dict incr counts ties }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} { dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour] }
}
close $file

set logic [expr {[dict get $counts cells] - [dict get $counts macros]}]
dict for {name value} $counts { puts [format "%-12s %6d" $name $value] }
puts [format "%-12s %6.1f %%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, $logic)}]]
if {[dict get $counts SLVT] > 0.25 * $logic} { error "SLVT cells exceed a quarter of the cells" }
if {[dict get $counts clock_gates] != 5} { error "[dict get $counts clock_gates] clock gates, where the plan has five regional gates" }
