source flow/settings.tcl

read_corners
read_db $::env(HOLD_DB)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $func_sdc
hook timing_aim
if {[info exists ::env(HOLD_EXTRACT)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CLASSES
# A hold path is classed by its ends: into a macro, to an output port, from
# an input port (scan_in apart), along a scan link (a flop's QN to the next
# SI), from a macro, or else register to register.
proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string first / $end] < 0} { return output }
  set inst [[ord::get_db_block] findInst [file dirname $end]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return macro }
  if {[string first / $start] < 0} {
    return [expr {[string match scan_in* $start] ? "scan_in" : "input"}]
  }
  if {[file tail $end] eq "SI"} { return scan }
  set inst [[ord::get_db_block] findInst [file dirname $start]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return from_macro }
  return register
}

# ENDS OF A HOLD CELL
# Followed forward through logic, eight levels at most, to the clocked pins
# and ports that it delays.
proc clocked {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|ICG)} [$master getName]]}
}

proc ends_of {inst} {
  set found {}
  set seen [dict create]
  set cells [list $inst]
  for {set depth 0} {$depth < 8 && [llength $cells] && [llength $found] < 64} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[clocked $load]} {
            lappend found "[$load getName]/[[$iterm getMTerm] getName]"
          } elseif {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set cells $next
  }
  return [lsort -unique $found]
}

# COUNT
# Each hold cell counts once, in the class of the tightest hold path among
# the ends it reaches.
set classes {}
set counts [dict create]
set report [open $::env(HOLD_REPORT) w]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set best unreached
  set best_end -
  set best_slack 1e9
  foreach end [ends_of $inst] {
    if {![dict exists $classes $end]} {
      set pin [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      dict set classes $end [expr {$path eq "" ? [list untimed 1e9] : [list [path_class $path] [get_property $path slack]]}]
    }
    lassign [dict get $classes $end] class slack
    if {$best eq "unreached" || $slack < $best_slack} {
      set best $class
      set best_end $end
      set best_slack $slack
    }
  }
  dict incr counts $best
  puts $report "[$inst getName] [[$inst getMaster] getName] $best $best_end"
}
close $report
set total 0
dict for {class count} $counts {
  puts [format "HOLD %-10s %6d" $class $count]
  incr total $count
}
puts [format "HOLD %-10s %6d" total $total]
