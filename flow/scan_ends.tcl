# CHAIN ENDS
# The tree builder reorders the flops of a chain, and may leave a chain ending
# on a synchronizer's first stage, which the crossing check refuses. The
# nearest flop ahead of the first stages at the chain's end then moves to the
# end.
proc synchronizer_first_stage {inst} {
  return [regexp {\.stage1\\?\[|\.chain\\?\[0} [$inst getName]]
}

proc driving_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
      error "[$net getName] is driven by [$inst getName], not by a scan flop"
    }
  }
  error "[$net getName] has no driver"
}

set block [ord::get_db_block]
foreach chain [concat {*}[dict values $scan_chains]] {
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} { error "chain $chain has no scan_out_buffer_$chain" }
  set out_input [$buffer findITerm A]
  set last [driving_flop [$out_input getNet]]
  if {![synchronizer_first_stage $last]} continue
  set first $last
  set mover [driving_flop [[$first findITerm SI] getNet]]
  for {set depth 0} {[synchronizer_first_stage $mover]} {incr depth} {
    if {$depth > 16} { error "chain $chain ends on a long run of synchronizer first stages" }
    set first $mover
    set mover [driving_flop [[$first findITerm SI] getNet]]
  }

  set chain_in [[$mover findITerm SI] getNet]
  set mover_out [[$mover findITerm QN] getNet]
  set last_out [[$last findITerm QN] getNet]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $chain_in
  [$mover findITerm SI] disconnect
  [$mover findITerm SI] connect $last_out
  $buffer setDoNotTouch 0
  $out_input disconnect
  $out_input connect $mover_out
  puts "SCAN chain $chain ended on [$last getName]; [$mover getName] now ends it"
}
