source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(BASE_DIR)/place/6_final.odb
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "ECO: no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  if {[string match eco_* $name]} { return [odb::dbNet_create $::block $name] }
  error "ECO: no net $name"
}

set changed {}
proc reconnect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    set kept_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_net
  }
  set net [find_net $net_name]
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::changed [$net getName] 1
  puts [format "ECO %-24s %-4s %-24s <- %s" [$inst getName] $pin $net_name [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

# SPARE GATES
# Spare gates and their tie nets are dont_touch, which is lifted only while a
# pin moves.
foreach {spare function pins} $eco_cells {
  set inst [find_inst $spare]
  if {![string match spare_* [$inst getName]]} { error "ECO: $spare is not a spare cell" }
  foreach {pin net} $pins { reconnect $inst $pin $net }
}

# SPARE FLOP
# The flop takes its register's name; a name is in no mask.
lassign $eco_flop spare pins
set inst [find_inst $spare]
foreach {pin net} $pins { reconnect $inst $pin $net }
$inst rename $eco_flop_register
puts "ECO $spare renamed $eco_flop_register"

# MOVED LOADS
foreach {old new loads} $eco_moves {
  foreach {name pin} $loads {
    set inst [find_inst $name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne [[find_net $old] getName]} {
      error "ECO: $name/$pin is not on $old"
    }
    reconnect $inst $pin $new
  }
}

# WIRES
# Every net whose pins changed loses its wires and is routed again; the
# others keep theirs.
set rerouted [lsort [dict keys $changed]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO [expr {[llength $eco_cells] / 3}] spare gates and one spare flop connected, [llength $rerouted] nets to route"

file mkdir $build/place $build/route
set channel [open $build/place/eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
write_db $build/place/7_1_connected.odb
write_def $build/place/7_1_connected.def
