source flow/settings.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# LVS keeps every cell with its supply pins; timing drops fill, decap and taps
write_verilog -include_pwr_gnd $views/${design}_lvs.v
write_verilog -remove_cells $physical_cells $views/${design}.v
