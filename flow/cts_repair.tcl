source flow/settings.tcl

read_corners
read_db $build/place/4_1_cts.odb
source flow/scan_ends.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
hook timing_aim
estimate_parasitics -placement

# REPAIR
repair_design_with_test_trees
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build/place/4_2_repaired.odb
