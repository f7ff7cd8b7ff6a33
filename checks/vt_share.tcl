source flow/settings.tcl

set layout $::env(CHECK_DEF)
if {![file exists $layout]} {
  puts "SLVT no layout at $layout"
  puts "CHECK RESULT fail (no layout)"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout

# CELLS BY THRESHOLD
# Macros, taps, fillers and decaps are left out. A standard cell outside the
# three threshold flavours stops the check.
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "SLVT cells %d  LVT %d  RVT %d  SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {[llength $unknown]} {
  puts "SLVT [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
  puts "CHECK RESULT fail (unknown cells)"
  exit 1
}
if {$cells == 0} {
  puts "CHECK RESULT fail (no standard cells)"
  exit 1
}

# SHARE
set limit 25.0
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "SLVT share %.2f %% of the cells (limit %.1f %%)" $share $limit]
if {$share > $limit} {
  puts [format "CHECK RESULT fail (SLVT share %.2f %% above %.1f %%)" $share $limit]
  exit 1
}
puts "CHECK RESULT pass"
