source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/3_3_placed.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# CORRIDOR AND BAND
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set box [[lindex [$block getBlockages] 0] getBBox]
set corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set spine_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set band_bottom [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu - $band_height / 2}]

# Trunk cells are locked on the free corridor sites nearest the place asked
# for, each with room for the widest size that trimming may give it.
set occupied {}
set reserve [tcl::mathfunc::max {*}[lmap master $clock_trim_buffers { [[ord::get_db] findMaster $master] getWidth }]]
proc lock_in_corridor {name x y} {
  global block dbu corridor occupied reserve
  lassign $corridor x0 y0 x1 y1
  set inst [$block findInst $name]
  set width [expr {max([[$inst getMaster] getWidth], $reserve)}]
  set x [expr {min(max($x * $dbu, $x0 + $width), $x1 - $width) / $dbu}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y * $dbu)}] $row]
    }
  }
  foreach pair [lsort -real -index 0 $rows] {
    set row [lindex $pair 1]
    set bottom [[$row getBBox] yMin]
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    set want [expr {$origin + ((round($x * $dbu) - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site < $x1 - $x0} {incr step} {
      foreach left [list [expr {$want + $step * $site}] [expr {$want - $step * $site}]] {
        if {$left < $x0 || $left + $width > $x1} continue
        set free 1
        foreach taken $occupied {
          lassign $taken taken_bottom taken_left taken_right
          if {$taken_bottom == $bottom && $left < $taken_right && $left + $width > $taken_left} { set free 0; break }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $bottom
          $inst setPlacementStatus LOCKED
          lappend occupied [list $bottom $left [expr {$left + $width}]]
          return $inst
        }
      }
    }
  }
  error "no free site in the corridor for $name"
}

proc output_net {name} {
  [[[ord::get_db_block] findInst $name] findITerm Y] getNet
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# REGIONAL GATES
# The gates take the LVT flavour of their cell, 17 ps faster from CLK to
# GCLK at SS than the RVT one from synthesis, on the same footprint.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    lappend gates $inst
  }
}

# UNGATED TAPS
# The free sinks of each clock are shared out by quarter of the die onto tap
# buffers at the corridor's edge, each at the mean height of its sinks.
set taps {}
foreach clock {clk_tl clk_fab} {
  set quarters [dict create]
  foreach iterm [[$block findNet $clock] getITerms] {
    if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    set side [expr {$x < $spine_x ? "west" : "east"}]
    if {$clock eq "clk_tl"} { set side [expr {$y < $band_bottom ? "south_$side" : "north_$side"}] }
    dict lappend quarters $side $iterm
  }
  dict for {side iterms} $quarters {
    set height [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [centre [$iterm getInst]] 1 }]] / [llength $iterms]}]
    set x [expr {[string match *west $side] ? [lindex $corridor 0] / $dbu + 1.0 : [lindex $corridor 2] / $dbu - 1.0}]
    set tap [get_name [insert_buffer -load_pins [lmap iterm $iterms { pin_name $iterm }] -buffer_cell $clock_tap_buffer \
      -buffer_name trunk_${clock}_$side -net_name ${clock}_$side]]
    lock_in_corridor $tap $x $height
    lappend taps $tap
    puts [format "TAP %s %d sinks at %.1f um" $tap [llength $iterms] $height]
  }
}

# ROOTS
# Roots stand at the foot of the corridor by the clock pins. clk_tl has one
# for the loads at the foot and one for its spine north, so that the foot's
# loads do not slow the reassembly and splitter gates.
set spines {}
set roots {}
foreach {clock root} {clk_tl north clk_tl foot clk_fab north} {
  set port [$block findBTerm $clock]
  set loads {}
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[[$iterm getInst] getName] in $roots} continue
    set y [lindex [centre [$iterm getInst]] 1]
    if {($root eq "north") == ($y >= $band_bottom)} { lappend loads [pin_name $iterm] }
  }
  set name [get_name [insert_buffer -load_pins $loads -buffer_cell $clock_root_buffer \
    -buffer_name trunk_${clock}_$root -net_name ${clock}_$root]]
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lock_in_corridor $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0
  lappend roots $name
  lappend spines [[output_net $name] getName]
}

# SPINES
# The spines run the corridor's length at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $spines {
  [$block findNet $net] setSigType CLOCK
  assign_ndr -ndr clock_trunk -net $net
}
foreach tap $taps { [output_net $tap] setSigType CLOCK }

# CORRIDOR
# The blockage is cut around the trunk cells, which must not lie under it,
# and stays whole everywhere else, so no other cell can enter.
proc open_corridor {} {
  global block corridor occupied
  lassign $corridor x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { odb::dbBlockage_destroy $blockage }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y $y0
  foreach bottom [lsort -integer -unique [lmap taken $occupied { lindex $taken 0 }]] {
    if {$bottom > $y} { odb::dbBlockage_create $block $x0 $y $x1 $bottom }
    set x $x0
    foreach taken [lsort -integer -index 1 $occupied] {
      lassign $taken taken_bottom left right
      if {$taken_bottom != $bottom} continue
      if {$left > $x} { odb::dbBlockage_create $block $x $bottom $left [expr {$bottom + $height}] }
      set x $right
    }
    if {$x < $x1} { odb::dbBlockage_create $block $x $bottom $x1 [expr {$bottom + $height}] }
    set y [expr {$bottom + $height}]
  }
  if {$y < $y1} { odb::dbBlockage_create $block $x0 $y $x1 $y1 }
}
open_corridor

# CLOCK TREES
# Trees below the taps and the gates only, and on the NoC and APB clocks,
# which have no trunk.
set branch_nets {}
foreach tap $taps { lappend branch_nets [[output_net $tap] getName] }
foreach gate $gates { lappend branch_nets [[[$gate findITerm GCLK] getNet] getName] }
clock_tree_synthesis -clk_nets [concat $branch_nets clk_noc clk_apb] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -max_skew $clock_max_skew

# The upper levels of every tree take the trunk's rule too, which takes
# 11 ps of wire delay off the reassembly region.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $spines} continue
  set upper 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set upper 0; break }
  }
  if {$upper} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
estimate_parasitics -placement

# BALANCE
# The tree builder does not balance the branches against each other. Every
# branch is padded up to the slowest one's arrival with buffers in the
# corridor, judged by the middle of its sinks' late arrivals and followed
# through the sink nearest that middle. A gate takes its padding ahead of
# its clock pin, up to gate_arrival_limit, which also gives its enable path
# that time, and the rest behind it.
proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc branch_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [concat $found [branch_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

# Branch: padded pins, gate clock pin, first buffer, probe sink, offset
set branches {}
foreach tap $taps {
  dict set branches $tap [list [list "$tap/A"] "" $tap [output_net $tap]]
}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
  }
  dict set branches [$gate getName] [list $loads "[$gate getName]/CLK" [lindex [split [lindex $loads 0] /] 0] $net]
}
set target 0.0
dict for {name branch} $branches {
  lassign $branch loads gate_pin first net
  set arrivals {}
  foreach pin [branch_sinks $net] { lappend arrivals [list $pin [late_arrival $pin]] }
  set early [lindex [lsort -real -index 1 $arrivals] 0 1]
  set late [lindex [lsort -real -index 1 $arrivals] end 1]
  set middle [expr {($early + $late) / 2}]
  set probe [lindex [lsort -real -index 0 [lmap pair $arrivals { list [expr {abs([lindex $pair 1] - $middle)}] [lindex $pair 0] }]] 0 1]
  dict set branches $name [list $loads $gate_pin $first $probe [expr {$middle - [late_arrival $probe]}]]
  set target [expr {max($target, $middle)}]
  puts [format "BRANCH %s %d sinks %.1f to %.1f ps" $name [llength $arrivals] $early $late]
}

proc shortfall {name} {
  global branches target
  lassign [dict get $branches $name] loads gate_pin first probe offset
  expr {$target - [late_arrival $probe] - $offset}
}

# A pad goes on every branch still short by a pad's delay or more, a round
# at a time, so that no branch passes the target.
set step 10.0                          ;# ps, until the first round measures a pad
set measured 0
set pads {}
while 1 {
  set before {}
  dict for {name branch} $branches {
    lassign $branch loads gate_pin
    if {[shortfall $name] < $step} continue
    set pins $loads
    if {$gate_pin ne "" && [late_arrival $gate_pin] + $step <= $gate_arrival_limit} { set pins [list $gate_pin] }
    dict set before $name [shortfall $name]
    set pad [get_name [insert_buffer -load_pins $pins -buffer_cell $clock_pad_buffer -buffer_name trunk_pad -net_name trunk_pad]]
    [output_net $pad] setSigType CLOCK
    set place [centre [$block findInst [lindex [split [lindex $pins 0] /] 0]]]
    lock_in_corridor $pad [lindex $place 0] [lindex $place 1]
    dict lappend pads $name $pad
  }
  if {![dict size $before]} break
  estimate_parasitics -placement
  if {!$measured} {
    set gained [tcl::mathop::+ {*}[lmap {name short} $before { expr {$short - [shortfall $name]} }]]
    set step [expr {$gained / [dict size $before]}]
    set measured 1
  }
}

# TRIM
# What is left, under one pad's delay, is taken up by slower sizes of up to
# two of the branch's pads, or of its first buffer if it has none.
dict for {name branch} $branches {
  set cells [expr {[dict exists $pads $name] ? [lrange [dict get $pads $name] 0 1] : [lindex $branch 2]}]
  foreach cell $cells {
    set inst [$block findInst $cell]
    set best [[$inst getMaster] getName]
    set least [shortfall $name]
    foreach master $clock_trim_buffers {
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {abs([shortfall $name]) < abs($least)} {
        set best $master
        set least [shortfall $name]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
  puts [format "BALANCE %s %d pads, %.1f ps short of %.1f ps" $name $count [shortfall $name] $target]
}
open_corridor
foreach gate $gates {
  puts [format "GATE %s clock at %.1f ps" [$gate getName] [late_arrival "[$gate getName]/CLK"]]
}

# The repairs that follow must leave the trunk as it is.
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [output_net [$inst getName]] setDoNotTouch 1
  }
}

source flow/hold_chains.tcl

detailed_placement
check_placement -verbose

write_db $build/place/4_1_cts.odb
