source flow/settings.tcl

# The router moves the wires of neighbouring nets, so it runs in a session of
# its own on the connected layout, where every other net is made special with
# its wires as fixed shapes. Only the listed nets are then routed, and their
# wires alone are taken back into the layout.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/place/7_1_connected.def

set block [ord::get_db_block]
set routed [dict create]
foreach name [split [string trim [read [open $build/place/eco_nets.txt]]] \n] { dict set routed $name 1 }

# HELD NETS
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} { $net setSpecial; continue }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO $held nets held with their wires, [dict size $routed] to route"

# ROUTING
# The patch stays on M2 to M4, which the pin of apb_pprot[0] sits on.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $build/route/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $build/place/7_2_eco_routes.def
