source flow/settings.tcl

read_corners
read_db $build/place/5_3_repaired.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk_tl clk_fab clk_noc clk_apb}
set held_ports {scan_en scan_mode}     ;# constant in each mode by case analysis

# PORTS WITHOUT A BUFFER
# Setup repair may take a port's buffer out and leave the port on logic
# (noc_e_in[13] in run route_rtl3), so every port that meets logic gets a
# buffer beside its pin again. Repair's inverter pairs count as buffers.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [concat $clock_ports $held_ports]} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [$bterm getIoType]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads [$iterm getInst] }
  }
  if {$direction eq "INPUT"} {
    foreach inst $loads {
      if {![is_buffer $inst]} { lappend bare $bterm; break }
    }
  } elseif {$direction eq "OUTPUT" && $driver ne "" && ![is_buffer $driver]} {
    lappend bare $bterm
  }
}
puts "PORTS [llength $bare] without a buffer: [lmap bterm $bare { $bterm getName }]"

# INSERTION AND ROUTING
# Each new buffer stands just inside its pin. The nets whose pins were
# changed or moved by the legalization lose their wires, and the router
# routes them again around the rest.
set port_buffer_cell BUFx3_ASAP7_75t_SL
set core [$block getCoreArea]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }

global_route -start_incremental
set index 0
foreach bterm $bare {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name port_buffer_$index -net_name port_net_$index]
  puts "PORTS [$bterm getName] buffered by [get_name $buffer] at [format {%.2f %.2f} $x $y]"
  incr index
}
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach bterm $bare { dict set touched [[$bterm getNet] getName] [$bterm getNet] }
puts "PORTS [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route

# The end checks time the result on its extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_db $build/place/5_4_ports.odb
