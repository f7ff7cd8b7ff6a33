source flow/settings.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set model ${design}_${mode}_$corner
set work $views/work

read_liberty $views/$model.lib

# WRAPPER
# One instance of the model, every port brought out under its own name
set source [open $views/$design.v]
set declarations {}
set names {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
}
close $source
set wrapper $work/${model}_top.v
set out [open $wrapper w]
puts $out "module ${design}_top ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design ${design}_top

# The model's delays leave out the derates while its setup and hold values
# hold them, so the top derates the model's cell delays as the block's
# constraints do. The macros' own derates name cells that the top lacks.
set source [open $work/${mode}_model.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_timing_derate\s.*get_lib_cells}]
close $source
set wrapper_sdc $work/${model}_top.sdc
set out [open $wrapper_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $wrapper_sdc
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# COMPARISON
# Worst setup and hold slack at every data port, model against block, in
# the same constraints, input slew and load.
set source [open $work/${model}_block.txt]
set block {}
while {[gets $source line] >= 0} {
  lassign $line port direction setup hold
  dict set block $port [list $direction $setup $hold]
}
close $source

set infinite 1e20
set report [open $work/${model}_compare.txt w]
set worst {}
set counted 0
set unmatched 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {[string match clk_* $port]} continue
  if {![dict exists $block $port]} {
    puts $report "MODEL $port missing from the block"
    incr unmatched
    continue
  }
  lassign [dict get $block $port] direction block_setup block_hold
  set model_setup [get_property $object slack_max]
  set model_hold [get_property $object slack_min]
  regexp {^([a-z]+_)} $port -> interface
  foreach check_name {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
    set block_timed [expr {abs($block_slack) < $infinite}]
    set model_timed [expr {abs($model_slack) < $infinite}]
    if {$block_timed != $model_timed} {
      puts $report "MODEL $port $check_name timed in [expr {$block_timed ? {the block only} : {the model only}}]"
      incr unmatched
      continue
    }
    if {!$block_timed} continue
    incr counted
    set difference [expr {$model_slack - $block_slack}]
    puts $report [format "%-24s %-6s %-5s block %9.1f model %9.1f difference %7.1f" $port $direction $check_name $block_slack $model_slack $difference]
    set key "$interface $direction $check_name"
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 1])} {
      dict set worst $key [list $port $difference]
    }
  }
}
close $report

set summary [open $work/${model}_summary.txt w]
puts $summary "MODEL $model: $counted port checks compared, $unmatched timed on one side only"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] port difference
  puts $summary [format "MODEL %-30s worst difference %7.1f ps at %s" $key $difference $port]
}
close $summary

# A comparison that found nothing to compare, or ports that only one side
# times, stops the views.
if {$counted == 0 || $unmatched > 0} {
  error "$model: $counted port checks compared, $unmatched timed on one side only"
}
