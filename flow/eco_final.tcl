source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $build/route/final.def
source $platform/setRC.tcl
check_placement -verbose
write_db $build/place/7_3_eco.odb
write_verilog -remove_cells $physical_cells $build/route/final.v
