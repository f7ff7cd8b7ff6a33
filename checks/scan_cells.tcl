lassign $argv netlist kit_dir cells_file args_file

# CELLS OF THE NETLIST
set cell_types [dict create]
set flops 0
set input [open $netlist]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> type]} continue
  if {$type in {module input output inout wire assign}} continue
  dict incr cell_types $type
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $type]} { incr flops }
}
close $input

# KIT MODELS
# The kit ships the combinational models for the regular threshold only. The
# low and super-low flavours have the same function, so they take the regular
# module under their own name. Timing blocks go, the netlist runs without delay.
set kit_modules [dict create]
foreach file [glob $kit_dir/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_*.v] {
  set input [open $file]
  set name ""
  set in_specify 0
  while {[gets $input line] >= 0} {
    if {[regexp {^module\s+([A-Za-z0-9_]+)} $line -> name]} { set body "" }
    if {$name eq ""} continue
    if {[regexp {^\s*specify\y} $line]} { set in_specify 1 }
    if {!$in_specify} { append body $line "\n" }
    if {[regexp {^\s*endspecify\y} $line]} { set in_specify 0 }
    if {[regexp {^endmodule} $line]} {
      dict set kit_modules $name $body
      set name ""
    }
  }
  close $input
}

set output [open $cells_file w]
puts $output "`timescale 1ns/1ps"
puts $output ""
set missing {}
foreach type [lsort [dict keys $cell_types]] {
  switch -glob -- $type {
    fakeram* {
      # SRAM macros come from their own simulation models
    }
    TAPCELL* - FILLER* - DECAP* {
      puts $output "module $type;\nendmodule\n"
    }
    SDFH* {
      # The output updates after every flop has sampled, so a clock that
      # passes more gates than its neighbour's cannot make data race ahead.
      puts $output "module $type (output reg QN, input D, input SE, input SI, input CLK);"
      puts $output "  always @(posedge CLK) QN <= SE ? ~SI : ~D;"
      puts $output "endmodule\n"
    }
    ICGx* {
      # Latch open while the clock is low, gated clock while it is high
      puts $output "module $type (output GCLK, input ENA, input SE, input CLK);"
      puts $output "  reg enabled;"
      puts $output "  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;"
      puts $output "  assign GCLK = CLK & enabled;"
      puts $output "endmodule\n"
    }
    default {
      set regular [regsub {_ASAP7_75t_(R|L|SL)$} $type {_ASAP7_75t_R}]
      if {![dict exists $kit_modules $regular]} {
        lappend missing $type
        continue
      }
      set body [dict get $kit_modules $regular]
      if {[string match *delayed_* $body]} { lappend missing $type }
      puts $output [regsub "^module\\s+$regular\\M" $body "module $type"]
    }
  }
}
close $output

if {[llength $missing] > 0} {
  puts stderr "no model for cells: $missing"
  exit 1
}
if {$flops == 0} {
  puts stderr "no flops in $netlist"
  exit 1
}

set output [open $args_file w]
puts $output "+netlist_flops=$flops"
close $output
puts "[dict size $cell_types] cell types, $flops flops"
