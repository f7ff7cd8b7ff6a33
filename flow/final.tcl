source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/5_4_ports.odb

# FILL
# The corridor's blockages go first: fill must run through the corridor rows,
# or the wells of the trunk cells there reach no tap.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
filler_placement $fill_cells
global_connect
check_placement -verbose

# RESULTS
file mkdir $build/route
write_db $build/place/6_final.odb
write_def $build/route/final.def
write_verilog -remove_cells $physical_cells $build/route/final.v
