source flow/settings.tcl

read_corners
read_db $build/place/5_1_grt.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $func_sdc
hook timing_aim

# DETAILED ROUTE
file mkdir $build/route
detailed_route -output_drc $build/route/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $build/place/5_2_route.odb

# The end checks time the routed wires; extraction comes after the database
# is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
