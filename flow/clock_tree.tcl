source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/3_3_placed.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# A first tree from the stock builder, before the trunk of the plan: it gives
# the insertion delay and skew that 30,000 sinks and five gates cost. Clock
# wires are estimated on M5, where the trees will be routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build/place/4_1_cts.odb
