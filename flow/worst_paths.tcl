set run_dir $::env(WORST_RUN_DIR)
set mode func
set corner $::env(WORST_CORNER)
set side $::env(WORST_SIDE)
set table $::env(WORST_TABLE)
set timing_dir $run_dir/timing/$mode/$corner
set path_delay [dict get {setup max hold min} $side]
file delete -force $table

proc refuse {reason text} {
  puts "WORST $text"
  puts "CHECK RESULT fail ($reason)"
  exit 1
}

# Report lines are in ns, and the tables in ps.
proc ps {value} { format %.1f [expr {1000.0 * $value}] }

# REPORT PARSER
# Reads every path of a report_checks file written with -format
# full_clock_expanded, with or without input pins. Each path keeps its lines
# by section: arrival up to the data arrival time, then required.
proc parse_report {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set paths {}
  set state idle
  set number 0
  foreach line $lines {
    incr number
    set where "$file line $number"
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      if {$state ne "idle"} { refuse "unfinished path" "path before $where has no slack" }
      set path [dict create start $name lines {} file $file line $number]
      set state header
      continue
    }
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    switch $state {
      idle {
        refuse "unparsed line" "$where: $line"
      }
      header {
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
          dict set path end $name
        } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
          dict set path group $group
        } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
          dict set path type $type
        } elseif {[regexp {^\s+\(.*\)$} $line]} {
        } elseif {[regexp {^\s*(Fanout\s+)?Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
          foreach key {end group type} {
            if {![dict exists $path $key]} { refuse "unparsed path" "$where: path has no $key" }
          }
          set state arrival
        } else {
          refuse "unparsed line" "$where: $line"
        }
      }
      arrival - required {
        if {[regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time$} $line -> time which]} {
          if {($state eq "arrival") != ($which eq "arrival")} { refuse "unparsed line" "$where: $line" }
          dict set path $which $time
          set state [expr {$state eq "arrival" ? "required" : "summary"}]
        } elseif {[regexp {^\s*((?:-?[0-9.]+\s+)+)([v^])\s+(\S+)\s+\((.*)\)$} $line -> numbers edge pin cell]} {
          lassign [lrange $numbers end-1 end] delay time
          dict lappend path lines [list $state pin $delay $time $edge $pin $cell]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|input external delay|output external delay|max_delay|min_delay)$} $line -> delay time label]} {
          dict lappend path lines [list $state label $delay $time {} $label {}]
        } else {
          refuse "unparsed line" "$where: $line"
        }
      }
      summary {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
          dict set path slack $slack
          lappend paths $path
          set state idle
        } elseif {![regexp {^\s*-?[0-9.]+\s+data (arrival|required) time$} $line]} {
          refuse "unparsed line" "$where: $line"
        }
      }
    }
  }
  if {$state ne "idle"} { refuse "unfinished path" "$file ends inside a path" }
  return $paths
}

# The launch ends and the data path begins at the start register's clock pin,
# or at the start port.
proc data_lines {path} {
  set start [dict get $path start]
  set found -1
  set index 0
  foreach line [dict get $path lines] {
    lassign $line section kind - - - pin
    if {$section ne "arrival"} break
    if {$kind eq "pin" && ($pin eq $start || [file dirname $pin] eq $start)} { set found $index; break }
    incr index
  }
  if {$found < 0} { refuse "unparsed path" "[dict get $path file] line [dict get $path line]: no line for the start $start" }
  set data {}
  foreach line [lrange [dict get $path lines] $found end] {
    if {[lindex $line 0] eq "arrival" && [lindex $line 1] eq "pin"} { lappend data $line }
  }
  return [list $found $data]
}

proc transition {edge} { expr {$edge eq "^" ? "rise" : "fall"} }

proc pins_of {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
  if {[llength $pins] != 1} { refuse "unknown pin" "no single pin or port $name in the design" }
  return $pins
}

# INPUTS
foreach file [list $timing_dir/$side.rpt $timing_dir/effective.sdc $timing_dir/sta.log] {
  if {![file exists $file]} { refuse "no [file tail $file]" "no $file" }
}
set handle [open $timing_dir/sta.log]
set finished [regexp -line {^SCRIPT FINISHED$} [read $handle]]
close $handle
if {!$finished} { refuse "unfinished sign-off timing" "$timing_dir/sta.log does not end with SCRIPT FINISHED" }

set handle [open $timing_dir/effective.sdc]
set sdc [read $handle]
close $handle
set clocks [regexp -all -inline -line {^create_clock -name (\S+)} $sdc]
set clocks [lmap {- name} $clocks { set name }]
set derates [regexp -all -inline -line {^set_timing_derate .*$} $sdc]
if {[llength $clocks] == 0} { refuse "no clocks" "$timing_dir/effective.sdc creates no clock" }

# SIGN-OFF PATHS
# The report's own arithmetic is checked first: its slack must be its
# required minus arrival time, to the rounding of its four digits.
set signoff_paths [parse_report $timing_dir/$side.rpt]
set groups {}
foreach path $signoff_paths {
  set where "[dict get $path file] line [dict get $path line]"
  if {[dict get $path type] ne $path_delay} { refuse "wrong path type" "$where: path type [dict get $path type] in the $side report" }
  set difference [expr {[dict get $path required] - [dict get $path arrival]}]
  if {$side eq "hold"} { set difference [expr {-$difference}] }
  if {abs($difference - [dict get $path slack]) > 0.00016} {
    refuse "sign-off slack" "$where: slack [dict get $path slack] is not required minus arrival ([format %.4f $difference])"
  }
  dict lappend groups [dict get $path group] $path
}
foreach clock $clocks {
  if {![dict exists $groups $clock]} { refuse "no $clock group" "$timing_dir/$side.rpt has no path group $clock" }
}
dict for {group paths} $groups {
  if {[llength $paths] != 5} { refuse "short group" "$timing_dir/$side.rpt has [llength $paths] paths in group $group, not 5" }
}
puts "WORST $side.rpt at $corner: [llength $signoff_paths] paths in [dict size $groups] groups ([join [dict keys $groups] {, }])"

# DESIGN
# The sign-off script names the database, Liberty and SPEF that it read, and
# effective.sdc holds the constraints as the timer held them.
if {![file exists $timing_dir/sta.tcl]} { refuse "no sta.tcl" "no $timing_dir/sta.tcl" }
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
foreach file [concat [list $odb $spef] $libs] {
  if {![file exists $file]} { refuse "no [file tail $file]" "no $file, named by $timing_dir/sta.tcl" }
}
puts "WORST database $odb"
puts "WORST parasitics $spef"

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing_dir/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# RE-TIMING
# Each path is timed again from its start through every pin and transition
# of its data path, now with the input pins listed, so that each line is
# either a wire (to an input pin) or a cell arc (to an output pin).
set work [file rootname $table]
proc retime {index path arguments} {
  global path_delay work
  set file $work.$index.rpt
  report_checks -path_delay $path_delay {*}$arguments -format full_clock_expanded -fields {input_pins slew cap} -digits 6 > $file
  set found [parse_report $file]
  if {[llength $found] != 1} { refuse "path not found" "[llength $found] paths in $file for [dict get $path start] to [dict get $path end]" }
  return [lindex $found 0]
}

proc through {data} {
  set last [lindex $data end]
  set first [lindex $data 0]
  set arguments [list -[transition [lindex $first 4]]_from [pins_of [lindex $first 5]]]
  foreach line [lrange $data 1 end-1] {
    lappend arguments -[transition [lindex $line 4]]_through [pins_of [lindex $line 5]]
  }
  lappend arguments -[transition [lindex $last 4]]_to [pins_of [lindex $last 5]]
  return $arguments
}

proc output_lines {data} {
  set kept [list [lrange [lindex $data 0] 4 5]]
  foreach line [lrange $data 1 end-1] {
    set pin [lindex $line 5]
    if {[lindex $line 6] eq "in" || [lindex $line 6] eq "out"} { lappend kept [lrange $line 4 5]; continue }
    if {[get_property [get_pins $pin] direction] ne "input"} { lappend kept [lrange $line 4 5] }
  }
  lappend kept [lrange [lindex $data end] 4 5]
}

set index 0
set timed {}
set worst_difference 0.0
foreach path $signoff_paths {
  incr index
  lassign [data_lines $path] - signoff_data
  set own [retime $index $path [through $signoff_data]]
  lassign [data_lines $own] start own_data
  foreach key {start end group} {
    if {[dict get $own $key] ne [dict get $path $key]} { refuse "other path" "re-timed path $index has $key [dict get $own $key], not [dict get $path $key]" }
  }
  if {[output_lines $own_data] ne [lmap line $signoff_data { lrange $line 4 5 }]} {
    refuse "other path" "re-timed path $index from [dict get $path start] to [dict get $path end] takes other pins"
  }
  set difference [expr {abs([dict get $own slack] - [dict get $path slack])}]
  if {$difference > $worst_difference} { set worst_difference $difference }
  if {$difference > 0.0001} {
    refuse "slack differs" "path $index from [dict get $path start] to [dict get $path end]: sign-off slack [ps [dict get $path slack]] ps, re-timed [ps [dict get $own slack]] ps"
  }

  # Split of the required and arrival times.
  foreach key {launch_edge edge launch capture cell wire crpr uncertainty check external external_out} { set part($key) 0.0 }
  set line_index 0
  foreach line [dict get $own lines] {
    lassign $line section kind delay - - name cell
    set arrival [expr {$section eq "arrival"}]
    if {$kind eq "pin"} {
      if {!$arrival} {
        set key capture
      } elseif {$line_index < $start || ($line_index == $start && $cell ni {in out})} {
        set key launch
      } elseif {$cell eq "in"} {
        set key cell
      } elseif {$cell eq "out"} {
        set key wire
      } else {
        set key [expr {[get_property [get_pins $name] direction] eq "input" ? "wire" : "cell"}]
      }
    } elseif {[string match "clock * edge)" $name]} {
      set key [expr {$arrival ? "launch_edge" : "edge"}]
    } elseif {$name eq "clock source latency"} {
      set key [expr {$arrival ? "launch" : "capture"}]
    } elseif {$name eq "input external delay" && $arrival} {
      set key external
    } elseif {$arrival} {
      refuse "unparsed line" "$work.$index.rpt: $name in the arrival"
    } elseif {$name in {max_delay min_delay}} {
      set key edge
    } elseif {$name eq "clock uncertainty"} {
      set key uncertainty
    } elseif {$name eq "clock reconvergence pessimism"} {
      set key crpr
    } elseif {$name eq "output external delay"} {
      set key external_out
    } else {
      set key check
    }
    set part($key) [expr {$part($key) + $delay}]
    incr line_index
  }

  # Setup: slack = edge + clock + crpr - uncertainty - check - cell - wire - external.
  # Hold: slack = cell + wire + external - edge - clock + crpr - uncertainty - check.
  set sign [expr {$side eq "setup" ? -1 : 1}]
  set edge [expr {$part(edge) - $part(launch_edge)}]
  set clock [expr {$part(capture) - $part(launch)}]
  set crpr [expr {-$sign * $part(crpr)}]
  set uncertainty [expr {$sign * $part(uncertainty)}]
  set check [expr {$sign * $part(check)}]
  set external [expr {$part(external) - $part(external_out)}]
  set sum [expr {-$sign * ($edge + $clock) + $crpr - $uncertainty - $check + $sign * ($part(cell) + $part(wire) + $external)}]
  if {abs($sum - [dict get $own slack]) > 0.0001} {
    refuse "split differs" "path $index: the parts add up to [ps $sum] ps, the slack is [ps [dict get $own slack]] ps"
  }
  dict set path own $own
  dict set path own_data $own_data
  dict set path parts [list $edge $part(cell) $part(wire) $clock $crpr $uncertainty $check $external]
  lappend timed $path
}
puts "WORST [llength $timed] paths re-timed, largest slack difference to the sign-off [format %.3f [expr {1000.0 * $worst_difference}]] ps"

# DERATE
# The same paths, through every pin and transition, timed once more with the
# derates removed. What the derates cost is the slack gained.
unset_timing_derate
set index 0
set rows {}
foreach path $timed {
  incr index
  set data [dict get $path own_data]
  set plain [retime underated.$index $path [through $data]]
  lassign [data_lines $plain] - plain_data
  if {[lmap line $plain_data { lrange $line 4 5 }] ne [lmap line $data { lrange $line 4 5 }]} {
    refuse "other path" "path $index without derates takes other pins"
  }
  set derate [expr {[dict get $plain slack] - [dict get $path own slack]}]
  lassign [dict get $path parts] edge cell wire clock crpr uncertainty check external
  lappend rows [join [list path [dict get $path group] [dict get $path start] [dict get $path end] \
    [ps [dict get $path own slack]] [ps [dict get $path slack]] [ps $edge] [ps $cell] [ps $wire] [ps $clock] \
    [ps $crpr] [ps $derate] [ps $uncertainty] [ps $check] [ps $external]] "\t"]
}

# TABLE
set handle [open $table.part w]
puts $handle [join [list run $run_dir] "\t"]
puts $handle [join [list corner $mode $corner $side] "\t"]
puts $handle [join [list database $odb] "\t"]
puts $handle [join [list parasitics $spef] "\t"]
foreach derate $derates { puts $handle [join [list derate $derate] "\t"] }
puts $handle [join [list worst_difference [format %.3f [expr {1000.0 * $worst_difference}]]] "\t"]
foreach row $rows { puts $handle $row }
puts $handle end
close $handle
file rename -force $table.part $table
puts "WORST table written to $table"
puts "CHECK RESULT pass"
