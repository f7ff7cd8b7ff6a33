source flow/settings.tcl

read_corners
read_db $build/place/5_2_route.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $func_sdc
hook timing_aim

# REPAIR ON EXTRACTED PARASITICS
hook routed_repair

write_db $build/place/5_3_repaired.odb
