source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/3_2_stitched.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin.
buffer_ports

# REPAIR
# scan_en is held by case analysis but still reaches every flop, so its tree
# is built here, and every later repair keeps its slew.
estimate_parasitics -placement
repair_design_with_test_trees
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build/place/3_3_placed.odb
write_def $build/place/placed.def
write_verilog $build/place/placed.v
