lassign $argv netlist broken fault chain

# SCAN PATH CELLS
# Scan flops, and the buffers and inverters that repair puts between them.
# Every pin sits on a line of its own, or on the line that names the cell.
set input [open $netlist]
set lines [split [read $input] "\n"]
close $input

set cell ""
set loads [dict create]
set output_of [dict create]
set input_net [dict create]
set input_line [dict create]
set index 0
foreach line $lines {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\S+)\s*\(} $line -> type name]} {
    set cell ""
    if {[regexp {^(SDFH|BUF|INV)} $type kind]} { set cell $name }
  }
  if {$cell ne ""} {
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $line] {
      switch -- $kind/$pin {
        SDFH/SI {
          dict lappend loads $net [list $cell SI]
          dict set input_net $cell $net
          dict set input_line $cell $index
        }
        BUF/A - INV/A {
          dict lappend loads $net [list $cell A]
        }
        SDFH/QN - BUF/Y - INV/Y {
          dict set output_of $cell $net
        }
      }
    }
  }
  incr index
}

# CHAIN ORDER
# From each net, through buffers and inverters, to the one scan input that
# it reaches.
proc next_flop {net} {
  upvar loads loads output_of output_of
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach net $nets {
      if {![dict exists $loads $net]} continue
      foreach load [dict get $loads $net] {
        lassign $load cell pin
        if {$pin eq "SI"} {
          lappend found $cell
        } else {
          lappend following [dict get $output_of $cell]
        }
      }
    }
    set nets $following
  }
  if {[llength $found] > 1} { error "$net reaches the scan inputs of $found" }
  return [lindex $found 0]
}

set order {}
set net "scan_in\[$chain\]"
while {[set flop [next_flop $net]] ne ""} {
  if {$flop in $order} { error "chain $chain loops at $flop" }
  lappend order $flop
  set net [dict get $output_of $flop]
}
if {[llength $order] < 4} { error "chain $chain has [llength $order] flops" }
set middle [expr {[llength $order] / 2}]
set flop [lindex $order $middle]
set next [lindex $order [expr {$middle + 1}]]

# FAULT
# An escaped name keeps the space that ends it.
proc connect_input {lines flop net} {
  upvar input_line input_line
  set index [dict get $input_line $flop]
  set replacement [string map {\\ \\\\ & \\&} ".SI($net )"]
  set line [regsub {\.SI\(\s*[^()\s]+\s*\)} [lindex $lines $index] $replacement]
  return [lreplace $lines $index $index $line]
}

switch -- $fault {
  tie {
    # The chain is cut in the middle: the flop shifts in a constant.
    set lines [connect_input $lines $flop "1'b0"]
    puts "chain $chain: SI of $flop (flop [expr {$middle + 1}] of [llength $order]) tied low"
  }
  swap {
    # Two neighbours exchange their scan inputs, so the first reads its own
    # output and drops out of the chain, which still shifts one flop shorter.
    set lines [connect_input $lines $flop [dict get $input_net $next]]
    set lines [connect_input $lines $next [dict get $input_net $flop]]
    puts "chain $chain: SI of $flop and $next (flops [expr {$middle + 1}] and [expr {$middle + 2}] of [llength $order]) swapped"
  }
  default {
    error "unknown fault '$fault'"
  }
}

set output [open $broken w]
puts -nonewline $output [join $lines "\n"]
close $output
