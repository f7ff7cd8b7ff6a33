source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "CHECK %s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# OUTLINE AND UTILIZATION
set ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($ratio - $aspect) < 0.02}] [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

set used 0.0
set macros {}
set flops {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
    if {[regexp {^(DFF|SDF)} [$master getName]]} { lappend flops $inst }
  }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
result utilization [expr {$utilization >= 45 && $utilization <= 56}] [format "%.1f %% of the core (45 to 56)" $utilization]

# MACROS
# Ring macros: two pairs west of the corridor, the western macro of each pair
# mirrored so that both face the channel. Write buffers: one pair east of it.
proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set rings [lsort -command by_x [lmap inst $macros { if {[[$inst getMaster] getName] eq $ring_macro} { set inst } else { continue } }]]
set buffers [lsort -command by_x [lmap inst $macros { if {[[$inst getMaster] getName] eq $buffer_macro} { set inst } else { continue } }]]

proc check_pair {name west east side channel} {
  global centre_x centre_y dbu
  set a [$west getBBox]
  set b [$east getBBox]
  set gap [um [expr {[$b xMin] - [$a xMax]}]]
  set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && abs($gap - $channel) <= 1.0}]
  set middle [expr {([$a yMin] + [$a yMax]) / 2}]
  set ok [expr {$ok && abs($middle - $centre_y) <= 2.2 * $dbu}]
  if {$side eq "west"} {
    set ok [expr {$ok && [$b xMax] < $centre_x}]
  } else {
    set ok [expr {$ok && [$a xMin] > $centre_x}]
  }
  result $name $ok [format "%s %s, %s %s, channel %.2f um, %s of the corridor" \
    [$west getName] [$west getOrient] [$east getName] [$east getOrient] $gap $side]
}

if {[llength $rings] == 4 && [llength $buffers] == 2} {
  check_pair ring_pair_0 [lindex $rings 0] [lindex $rings 1] west $pair_channel
  check_pair ring_pair_1 [lindex $rings 2] [lindex $rings 3] west $pair_channel
  check_pair buffer_pair [lindex $buffers 0] [lindex $buffers 1] east $buffer_channel
} else {
  result macros 0 "[llength $rings] ring and [llength $buffers] buffer macros, expected 4 and 2"
}

# KEEP-OUTS
# The corridor blockage must stand on the centre line, and no logic cell may
# lie in it or within the halo of a macro.
set corridor ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) <= $site_width * $dbu && [$box getDY] == [$core dy]} { set corridor $box }
}
if {$corridor eq ""} {
  result corridor 0 "no placement blockage on the centre line over the core's height"
} else {
  set inside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > [$corridor xMin] && [$box xMin] < [$corridor xMax]} { incr inside }
  }
  result corridor [expr {$inside == 0 && abs([um [$corridor getDX]] - $corridor_width) < 0.2}] \
    [format "%.2f um wide, %d logic cells inside" [um [$corridor getDX]] $inside]
}

# REGIONAL CLOCK GATES
# Each of the five gates stands beside the corridor on its region's side.
set gate_sides {u_cg_rx west u_cg_reasm west u_cg_gearbox west u_cg_tx east u_cg_split east}
set misplaced_gates {}
dict for {name side} $gate_sides {
  set gate ""
  foreach inst $cells {
    if {[string match "$name.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} { set gate $inst }
  }
  if {$gate eq "" || $corridor eq ""} { lappend misplaced_gates "$name (missing)"; continue }
  set box [$gate getBBox]
  set gap [expr {$side eq "west" ? [$corridor xMin] - [$box xMax] : [$box xMin] - [$corridor xMax]}]
  if {$gap < 0 || $gap > round(($gate_offset + 4.0) * $dbu)} { lappend misplaced_gates "$name ([um $gap] um $side)" }
}
result clock_gates [expr {![llength $misplaced_gates]}] "[llength $misplaced_gates] of 5 gates away from the corridor [lrange $misplaced_gates 0 4]"

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set m [$macro getBBox]
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr intruders
    }
  }
}
result macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PIN SIDES AND ORDER
# Each interface on its edge, buses in bit order along the edge.
set sides {
  ctl_* south  clk_tl south  clk_fab south  fab_* north  noc_w_* west  noc_e_* east
  apb_* west  scan_* west  rst_* west  clk_noc west  clk_apb west
}
set misplaced {}
set order_faults {}
array unset along
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { lappend misplaced "$name (no pin)"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  if {$expected ne $edge} { lappend misplaced "$name ($edge)" }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set position [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]
    lappend along($bus) [list $bit $position]
  }
}
foreach bus [array names along] {
  set positions [lmap entry [lsort -integer -index 0 $along($bus)] { lindex $entry 1 }]
  if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} { lappend order_faults $bus }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result pin_order [expr {![llength $order_faults]}] "[llength $order_faults] buses out of bit order [lrange $order_faults 0 4]"

set clock_pins_ok 1
foreach name {clk_tl clk_fab} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { set clock_pins_ok 0; continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$corridor eq "" || [$box xMin] < [$corridor xMin] || [$box xMax] > [$corridor xMax]} { set clock_pins_ok 0 }
}
result clock_pins $clock_pins_ok "clk_tl and clk_fab at the foot of the corridor"

# ROUTING LAYERS
# The flow's signal layers and every pin stay at or below the top layer of
# the limits.
set limits [open signoff/marias_brg.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
regexp {^M([0-9])-M([0-9])$} $signal_layers -> low high
result routing_layers [expr {$high <= $top_level && $highest <= $top_level}] \
  "signals on $signal_layers, highest pin layer M$highest, limit $top_layer"

# SCAN
# Every flop is a scan flop with SE on scan_en, and each scan_in port starts a
# chain that passes through flops of one clock domain to its scan_out port,
# ending on no synchronizer's first stage.
set plain [llength [lmap inst $flops { if {[string match DFF* [[$inst getMaster] getName]]} { set inst } else { continue } }]]
set scan_enable [$block findBTerm scan_en]
set loose 0
foreach inst $flops {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} { incr loose }
}
result scan_flops [expr {$plain == 0 && $loose == 0 && [llength $flops] > 0 && $scan_enable ne "NULL"}] \
  "[llength $flops] flops, $plain without scan, $loose with SE open"

# The cell that drives a net, seen through buffers and inverters (repair puts
# both on chains); an input port's name where the net comes from one.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $input eq "NULL"} { return $inst }
    set net [$input getNet]
  }
  return ""
}

# Memoized by net, since every flop on a leaf asks for the same trace and an
# unbuilt clock is one net with thousands of pins.
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} { return [dict get $::clock_roots $net] }
  set root [clock_trace $net]
  dict set ::clock_roots $net $root
  return $root
}

set clock_roots [dict create]
proc clock_trace {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set inst [driver_through_buffers $net]
    if {[string match "port *" $inst]} { return [lindex $inst 1] }
    if {$inst eq ""} { return "" }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set chain_faults {}
set broken {}
set lengths {}
set chained 0
dict for {domain chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set out [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set count 0
    set clocks {}
    set inst [expr {$out eq "NULL" ? "" : [driver_through_buffers $out]}]
    if {[llength $inst] == 1 && [string match SDFH* [[$inst getMaster] getName]]} {
      set source [driver_through_buffers [[$inst findITerm D] getNet]]
      set foreign [expr {[string match "port rst_*" $source] || [regexp {\.stage1\\?\[|\.chain\\?\[0} [$inst getName]]}]
      if {[llength $source] == 1 && [string match SDFH* [[$source getMaster] getName]]} {
        set foreign [expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}]
      }
      if {$foreign} { lappend broken "$chain ends on the synchronizer stage [$inst getName]" }
    }
    set starts 0
    while {[llength $inst] == 1 && [string match SDFH* [[$inst getMaster] getName]] && $count <= [llength $flops]} {
      incr count
      dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
      set inst [driver_through_buffers [[$inst findITerm SI] getNet]]
    }
    if {$inst eq "port scan_in\[$chain\]"} { set starts 1 } else { lappend broken "$chain at [expr {[llength $inst] == 1 ? "[$inst getName] ([[$inst getMaster] getName])" : $inst}]" }
    if {!$starts || [dict keys $clocks] ne [list $domain]} { lappend chain_faults "$chain ([dict keys $clocks])" }
    lappend lengths $count
    incr chained $count
  }
}
result chains [expr {![llength $chain_faults] && ![llength $broken] && $chained == [llength $flops]}] \
  "$chained of [llength $flops] flops on 16 chains, lengths $lengths, faults [lrange $chain_faults 0 3] [lrange $broken 0 1]"

if {$failures} {
  puts "CHECK RESULT fail ($failures)"
  exit 1
}
puts "CHECK RESULT pass"
