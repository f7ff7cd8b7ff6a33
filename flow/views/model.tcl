source flow/settings.tcl
source flow/views/corners.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set model ${design}_${mode}_$corner
set work $views/work

# One corner in each session: with several loaded, the fast model would take
# the slow clock-to-output.
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(VIEWS_DB)
set_signoff_aim -off
read_spef $views/${design}_$corner.spef

# The model's arcs count from its clock pins, so it is written from the
# mode's view with the port budgets on the clocks alone.
set source [open $views/${design}_$mode.sdc]
set text [read $source]
close $source
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
set model_sdc $work/${mode}_model.sdc
set out [open $model_sdc w]
puts -nonewline $out $text
close $out
read_sdc $model_sdc

write_timing_model -library_name $model -cell_name $design $views/$model.lib

# CLOCK ARRIVALS
# The mean arrival at the registers, which the port budgets count from and
# the top's tree must match
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set out [open $work/${model}_clocks.txt w]
foreach clock {clk_tl clk_fab clk_noc clk_apb} {
  puts $out [format "MODEL %s %s mean arrival at the registers %.1f ps" $model $clock [mean_clock_arrival $clock]]
}
close $out

# LEAKAGE
# The model carries the block's leakage at this corner, macros included.
with_output_to_variable power {report_power -format json}
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+.0-9eE]+)} $power -> leakage]} {
  error "no leakage figure in the power report"
}
set source [open $views/$model.lib]
set text [read $source]
close $source
set cell_line "  cell (\"$design\") \{\n"
set at [string first $cell_line $text]
if {$at < 0} { error "no cell $design in $views/$model.lib" }
set at [expr {$at + [string length $cell_line]}]
set text [string cat [string range $text 0 $at-1] \
  [format "    cell_leakage_power : %.0f;\n" [expr {$leakage * 1e12}]] [string range $text $at end]]
set out [open $views/$model.lib w]
puts -nonewline $out $text
close $out
puts [format "MODEL %s leakage %.3f mW" $model [expr {$leakage * 1e3}]]
report_power

# PORT SLACKS
# Worst setup and hold slack at every data port, with 20 ps at the inputs and
# 10 fF at the outputs, for the comparison with the model. The parasitics are
# read again because a load set after them is not seen until then.
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]
read_spef $views/${design}_$corner.spef
set out [open $work/${model}_block.txt w]
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {[string match clk_* $port]} continue
  puts $out "$port [get_property $object direction] [get_property $object slack_max] [get_property $object slack_min]"
}
close $out
