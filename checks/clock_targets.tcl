source flow/settings.tcl
set_thread_count 4

set layout $::env(CHECK_DEF)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
foreach file [list $layout {*}[expr {$parasitics in {extract placement} ? {} : [list $parasitics]}]] {
  if {![file exists $file]} {
    puts "CLOCK no file $file"
    puts "CHECK RESULT fail (missing input)"
    exit 1
  }
}
puts "CLOCK layout $layout"
puts "CLOCK corner $corner"

# LIBRARIES AND LAYOUT
# One corner per session, so every arrival below belongs to this corner.
# The macros have one timing view, which serves both corners.
switch $corner {
  ss { set libs $slow_libs }
  ff { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach macro [list $ring_macro $buffer_macro] {
  set lib $platform/lib/NLDM/$macro.lib
  if {$lib ni $libs} { lappend libs $lib }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extraction needs a routed layout; the SPEF it writes serves the other
# corner. A placement estimate is only for trying a tree before routing, and
# never passes.
set estimated 0
switch $parasitics {
  extract {
    set unrouted 0
    set signal_nets 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      incr signal_nets
      if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    puts "CLOCK routing $unrouted of $signal_nets signal nets without wires"
    if {$unrouted} {
      puts "CHECK RESULT fail (layout not fully routed, so nothing to extract from)"
      exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(CLOCK_SPEF)
    file delete -force $spef
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
      puts "CHECK RESULT fail (extraction wrote no parasitics)"
      exit 1
    }
    read_spef $spef
    puts "CLOCK parasitics extracted into $spef"
  }
  placement {
    # Clock wires are estimated on M5, as the tree stage does.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set estimated 1
    puts "CLOCK parasitics estimated from placement"
  }
  default {
    read_spef $parasitics
    puts "CLOCK parasitics read from $parasitics"
  }
}

# CONSTRAINTS
# Port budgets count from the tree's mean arrival, as in the flow after the
# tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
puts [format "CLOCK worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# CLOCK NETWORKS
# Each clock is followed from its port through buffers, inverters and clock
# gates to the clock pins of registers and macros. Any other load of a clock
# net is listed and fails the check, because its arrival would not be judged.
# A sink's arrival is that of the edge which leaves the port rising.
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} { error "no timing for $what ($value)" }
  return $value
}

proc arrival {pin inverted side} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  number [get_property $pin arrival_${side}_$edge] [get_full_name $pin]
}

proc trace_clock {name} {
  global block sinks gates strays
  set sinks($name) {}
  set gates($name) {}
  set strays($name) {}
  set root [[$block findBTerm $name] getNet]
  set pending [list [list [get_nets [$root getName]] 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted gated
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set port [$pin liberty_port]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        if {[get_property $cell is_clock_gate]} {
          if {![get_property $port is_clock]} { lappend strays($name) [get_full_name $pin]; continue }
          lappend gates($name) [list $cell $inverted]
        }
        set flip [get_property $cell is_inverter]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} { lappend pending [list $next [expr {$inverted ^ $flip}] [expr {$gated || [get_property $cell is_clock_gate]}]] }
        }
      } elseif {$port ne "NULL" && [get_property $port is_register_clock]} {
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : ($gated ? "gated" : "register")}]
        lappend sinks($name) [list $pin $inverted $kind]
      } else {
        lappend strays($name) [get_full_name $pin]
      }
    }
  }
}

set clocks {clk_tl clk_fab clk_noc}
set failures {}
foreach clock $clocks {
  trace_clock $clock
  if {[llength $strays($clock)]} {
    puts "CLOCK $clock reaches [llength $strays($clock)] pins that are not the clock pin of a timed cell: [lrange $strays($clock) 0 4]"
    lappend failures "$clock strays"
  }
  if {![llength $sinks($clock)]} {
    puts "CLOCK $clock reaches no sink"
    lappend failures "$clock sinks"
  }
}

# INSERTION AND SKEW
# The limits hold at SS with the late derate on every arrival, so skew is the
# spread of late arrivals and leaves the derates' own spread out. FF figures
# are reported only.
set judged [expr {$corner eq "ss"}]
proc judge {name value limit text} {
  global judged failures corner
  if {$judged} {
    set result [expr {$value <= $limit ? "pass" : "fail"}]
    if {$result eq "fail"} { lappend failures $name }
  } else {
    set result reported
  }
  puts [format "CLOCK %-22s %s %8.1f ps  limit %4.0f  %-8s %s" $name $corner $value $limit $result $text]
}

foreach clock $clocks {
  set latest -1e9
  set earliest 1e9
  set earliest_early 1e9
  set counts [dict create register 0 gated 0 macro 0]
  foreach sink $sinks($clock) {
    lassign $sink pin inverted kind
    set time [arrival $pin $inverted max]
    dict incr counts $kind
    if {$time > $latest} { set latest $time; set latest_pin [get_full_name $pin] }
    if {$time < $earliest} { set earliest $time; set earliest_pin [get_full_name $pin] }
    set earliest_early [expr {min($earliest_early, [arrival $pin $inverted min])}]
  }
  puts [format "CLOCK %s sinks %d: %d registers, %d behind gates, %d macros; late arrival %.1f to %.1f ps (%s to %s)" \
    $clock [llength $sinks($clock)] [dict get $counts register] [dict get $counts gated] [dict get $counts macro] \
    $earliest $latest $earliest_pin $latest_pin]
  judge "insertion_$clock" $latest 350 $latest_pin
  set spread($clock) [list $earliest $latest $earliest_early]
}

# The spread from the earliest early arrival, derates included, is shown
# beside each skew but not judged.
set low [expr {min([lindex $spread(clk_tl) 0], [lindex $spread(clk_fab) 0])}]
set high [expr {max([lindex $spread(clk_tl) 1], [lindex $spread(clk_fab) 1])}]
set early [expr {min([lindex $spread(clk_tl) 2], [lindex $spread(clk_fab) 2])}]
judge skew_clk_tl_clk_fab [expr {$high - $low}] 80 \
  [format "late arrivals %.1f to %.1f ps, %.1f ps from the earliest early one" $low $high [expr {$high - $early}]]
lassign $spread(clk_noc) low high early
judge skew_clk_noc [expr {$high - $low}] 80 \
  [format "late arrivals %.1f to %.1f ps, %.1f ps from the earliest early one" $low $high [expr {$high - $early}]]

# REGIONAL GATES
# The five gates by region, with the clock's late arrival at CLK and the
# setup and hold slack of the enable at ENA.
set regions {u_cg_rx clk_tl u_cg_tx clk_tl u_cg_reasm clk_tl u_cg_split clk_tl u_cg_gearbox clk_fab}
dict for {region clock} $regions {
  set found [lmap gate [concat $gates(clk_tl) $gates(clk_fab)] {
    if {[string match "$region.*" [get_full_name [lindex $gate 0]]]} { set gate } else { continue }
  }]
  set owner [lmap gate $gates($clock) { if {[string match "$region.*" [get_full_name [lindex $gate 0]]]} { set gate } else { continue } }]
  if {[llength $found] != 1 || [llength $owner] != 1} {
    puts "CLOCK gate $region: [llength $found] gates found on clk_tl and clk_fab, [llength $owner] on $clock"
    lappend failures "gate $region"
    continue
  }
  lassign [lindex $found 0] cell inverted
  set name [get_full_name $cell]
  set time [arrival [get_pins $name/CLK] $inverted max]
  set setup [number [get_property [get_pins $name/ENA] slack_max] "$name/ENA setup"]
  set hold [number [get_property [get_pins $name/ENA] slack_min] "$name/ENA hold"]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts [format "GATE %s %s %s %.2f %.2f %.1f %.1f %.1f" $corner $region [get_property $cell ref_name] $x $y $time $setup $hold]
  judge "gate_$region" $time 150 "$name/CLK"
  if {$judged && ($setup < 0 || $hold < 0)} {
    puts [format "CLOCK gate %s enable slack setup %.1f ps, hold %.1f ps" $region $setup $hold]
  }
}

# RESULT
if {[llength $failures]} {
  puts "CHECK RESULT fail ([join $failures {, }])"
  exit 1
}
if {$estimated} {
  puts "CHECK RESULT fail (parasitics estimated from placement, which never pass)"
  exit 1
}
puts "CHECK RESULT pass"
