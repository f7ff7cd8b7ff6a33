# Slack of the paths through each net of the ECO, from the sign-off run's
# database, parasitics and constraints at one corner: setup at SS, hold at FF.
set run_dir $::env(ECO_RUN_DIR)
set corner $::env(ECO_CORNER)
set side [dict get {SS setup FF hold} $corner]
set path_delay [dict get {setup max hold min} $side]
set timing_dir $run_dir/timing/func/$corner

proc refuse {reason text} {
  puts "ECO $text"
  puts "CHECK RESULT fail ($reason)"
  exit 1
}

# INPUTS
foreach file [list $timing_dir/sta.tcl $timing_dir/effective.sdc $::env(ECO_NETS)] {
  if {![file exists $file]} { refuse "no [file tail $file]" "no $file" }
}
set reader [interp create -safe]
set handle [open $timing_dir/sta.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set ::so::(odb|libs|spef) } $line]} { $reader eval [string map {::so:: {}} $line] }
}
close $handle
foreach name {odb libs spef} {
  if {![$reader eval [list info exists $name]]} { refuse "no $name in sta.tcl" "$timing_dir/sta.tcl names no $name" }
  set $name [$reader eval [list set $name]]
}

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing_dir/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# PATHS
# Each net's worst path, its driver's slew and the net's load; a net with no
# path through it is listed as such.
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set table [open $::env(ECO_TABLE) w]
puts $table "net\t$side slack at $corner (ps)\tstart\tend\tslew (ps)\tload (fF)"
set count 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { refuse "unknown net" "no net $name in $odb" }
  set paths [find_timing_paths -through $net -path_delay $path_delay -group_path_count 1]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set slew ""
  if {[llength $drivers] == 1} {
    set slew [format %.1f [expr {1000.0 * [get_property $drivers slew_max]}]]
  }
  sta::with_output_to_variable report [list report_net -digits 2 $name]
  if {![regexp {Total capacitance: *(?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
    refuse "unparsed net report" "no total capacitance for $name"
  }
  if {[llength $paths] == 0} {
    puts $table "$name\tno path\t\t\t$slew\t$load"
    continue
  }
  set path [lindex $paths 0]
  set slack [format %.1f [expr {1000.0 * [get_property $path slack]}]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table "$name\t$slack\t$start\t$end\t$slew\t$load"
  puts "ECO $name: $side slack $slack ps at $corner, slew $slew ps, load $load fF"
  incr count
}
close $table
puts "CHECK RESULT pass ($count of [llength $names] nets on a timed path at $corner)"
