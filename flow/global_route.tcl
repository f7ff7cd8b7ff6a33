source flow/settings.tcl

read_corners
read_db $build/place/4_2_repaired.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $func_sdc
hook timing_aim

# GLOBAL ROUTE
# M2 and M3 carry the pin access of dense rows and the macros' M4 pins come in
# from the west, so the lower layers keep more room in reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $build/place/congestion.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_trees
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

write_db $build/place/5_1_grt.odb
