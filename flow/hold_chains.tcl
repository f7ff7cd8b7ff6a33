# CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours
# on a chain often sit under different leaves or regions, and every such link
# is a hold path with no logic on it. Each domain's flops are now taken in the
# order of a walk down its clock tree, the later child first at every branch,
# and cut into chains of the same lengths as before. Consecutive flops then
# share a leaf, or a near ancestor, and a link between leaves mostly runs from
# a later clock to an earlier one.
set block [ord::get_db_block]

proc clock_walk {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend children [list [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] flop $inst]
      }
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL"} continue
      lappend children [list [get_property [get_pins [$inst getName]/$output] arrival_max_rise] net $next]
    }
  }
  set flops {}
  foreach child [lsort -real -decreasing -index 0 $children] {
    lassign $child arrival kind item
    if {$kind eq "flop"} {
      lappend flops $item
    } else {
      lappend flops {*}[clock_walk $item]
    }
  }
  return $flops
}

# The net that feeds a chain's first flop: the scan_in port's own net, or the
# output of the buffer that placement put on the port.
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "scan_in\[$chain\] reaches no flop"
}

set dbu [$block getDbUnitsPerMicron]
set after_wire 0
proc link_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Every scan flop must be met exactly once by the walks.
set walks [dict create]
set walked 0
dict for {domain chains} $scan_chains {
  dict set walks $domain [clock_walk [[$block findBTerm $domain] getNet]]
  incr walked [llength [dict get $walks $domain]]
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
set distinct [llength [lsort -unique [concat {*}[dict values $walks]]]]
if {$walked != $scan_flops || $distinct != $scan_flops} {
  error "the clock walks meet $walked flops ($distinct distinct) of $scan_flops"
}

set orphans {}
dict for {domain chains} $scan_chains {
  set flops [dict get $walks $domain]
  set count [llength $chains]
  set total [llength $flops]
  set start 0
  foreach chain $chains {
    set end [expr {($chain == [lindex $chains end]) ? $total : $start + $total / $count}]
    set order [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set previous [chain_head $block $chain]
    set last_inst ""
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {$old ne "NULL" && $old ne $previous} { lappend orphans $old }
      $scan_input disconnect
      $scan_input connect $previous
      if {$last_inst ne ""} { set after_wire [expr {$after_wire + [link_length $last_inst $inst]}] }
      set last_inst $inst
      set previous [[$inst findITerm QN] getNet]
    }

    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} { error "chain $chain has no scan_out_buffer_$chain" }
    set out_input [$buffer findITerm A]
    lappend orphans [$out_input getNet]
    # The buffer now sits at the chain's new end and may be far from its
    # pin, so from here on repair may size it and buffer its wire.
    $buffer setDoNotTouch 0
    $out_input disconnect
    $out_input connect $previous
    set place [$last_inst getLocation]
    $buffer setLocation [lindex $place 0] [lindex $place 1]
    $buffer setPlacementStatus PLACED
    puts "SCAN chain $chain on $domain: [llength $order] flops by clock leaf"
  }
}
puts [format "SCAN links now %.0f um long" [expr {$after_wire / double($dbu)}]]

# Buffers that repair put on a chain link and that now drive nothing go.
set removed 0
foreach net [lsort -unique $orphans] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set output [[$driver findITerm Y] getNet]
    set loads [expr {[$output getBTermCount] + [llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]}]
    if {$loads} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    incr removed
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
}
puts "SCAN $removed unloaded link buffers removed"
