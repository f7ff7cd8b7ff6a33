source flow/settings.tcl
source flow/views/corners.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_DB)
set_signoff_aim -off
foreach corner {ss tt ff} {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# The chip top brings its own drivers and loads, so the mode's driving cell
# and output load stay out. The port budgets are resolved against this
# layout's clock arrivals at all three corners.
set source [open constraints/$mode.sdc]
set kept {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} { lappend kept $line }
}
close $source
set block_sdc $views/work/${mode}_block.sdc
file mkdir $views/work
set out [open $block_sdc w]
puts $out [join $kept \n]
close $out

set ::clock_tree_built 1
read_sdc $block_sdc
write_sdc $views/${design}_$mode.sdc

# The macros' derates come out once for each corner's copy of their library
set source [open $views/${design}_$mode.sdc]
set lines {}
set seen {}
foreach line [split [read $source] \n] {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}
close $source
set out [open $views/${design}_$mode.sdc w]
puts -nonewline $out [join $lines \n]
close $out
