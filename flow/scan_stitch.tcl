source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/3_1_spares.odb

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back to, through
# the regional clock gates (their CLK pin) and any buffer.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $domain]} { error "flop [$inst getName] is clocked from '$domain', which has no chains" }
  dict lappend flops_of $domain $inst
}

# A chain must not end on a synchronizer's first stage: one named so by the
# synchronizer wrappers (the database escapes the brackets), or one whose D comes, through buffers and inverters,
# from a reset pin or from a flop of another domain.
proc first_stage {inst domain} {
  if {[regexp {\.stage1\\?\[|\.chain\\?\[0} [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match rst_* [$bterm getName]]} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CHAINS
# Each domain's flops are cut into vertical strips of equal count, one strip
# a chain, and each strip is walked up and down in columns 10 um wide. SDFH
# drives QN, so the shifted data inverts at every stage.
set dbu [$block getDbUnitsPerMicron]
set column [expr {10 * $dbu}]
set buffer_master [$db findMaster $scan_out_buffer]
dict for {domain chains} $scan_chains {
  if {![dict exists $flops_of $domain]} { error "domain $domain has no flops for chains $chains" }
  set flops [dict get $flops_of $domain]
  set located [lmap inst $flops { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]
  set located [lsort -integer -index 0 $located]
  set count [llength $chains]
  set total [llength $located]
  set start 0
  foreach chain $chains {
    set end [expr {($chain == [lindex $chains end]) ? $total : $start + $total / $count}]
    set strip [lrange $located $start [expr {$end - 1}]]
    set start $end
    set order {}
    foreach entry $strip {
      lassign $entry x y inst
      set lane [expr {$x / $column}]
      lappend order [list $lane [expr {($lane % 2) ? -$y : $y}] $inst]
    }
    set order [lsort -integer -index 1 $order]
    set order [lmap entry [lsort -integer -index 0 $order] { lindex $entry 2 }]
    if {[first_stage [lindex $order end] $domain]} { set order [lreverse $order] }
    if {[first_stage [lindex $order end] $domain]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the tie goes and a buffer drives the port
    # from the chain's last flop.
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [[lindex $order end] getLocation]
    $buffer setLocation [lindex $last 0] [lindex $last 1]
    $buffer setPlacementStatus PLACED
    # Setup repair removes buffers it finds idle, and the later stages find the
    # chain's end by this buffer, so it is kept.
    $buffer setDoNotTouch 1
    puts "SCAN chain $chain on $domain: [llength $order] flops"
  }
}
global_connect

write_db $build/place/3_2_stitched.odb
