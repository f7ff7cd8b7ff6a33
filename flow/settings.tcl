# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set design marias_brg

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ring_macro fakeram_256x128
set buffer_macro fakeram7_64x256
set macro_lefs [list $platform/lef/$ring_macro.lef $platform/lef/$buffer_macro.lef]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $platform/lib/NLDM/$ring_macro.lib $platform/lib/NLDM/$buffer_macro.lib]
set slow_libs [concat $slow_libs $macro_libs]

set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# Two corners in one session: setup is repaired at SS and hold at both. The
# macros have a single timing view, which serves both corners.
proc read_corners {} {
  define_corners ss ff
  foreach lib $::slow_libs {
    if {[lsearch -exact $::macro_libs $lib] < 0} { read_liberty -corner ss $lib }
  }
  foreach lib $::fast_libs { read_liberty -corner ff $lib }
  foreach lib $::macro_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

set func_sdc constraints/func.sdc
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# FLOORPLAN
# Cells, taps and macros over the core; a 2:1 core with the long side east-west.
set utilization 0.50
set aspect 2.0
set core_margin 2.16                   ;# eight rows, and a whole number of sites
set row_height 0.27
set site_width 0.054
set tap_share 0.0040                   ;# taps and end caps over the core at a 25 um pitch (run hold_1)
set layout_growth 1.135                ;# routed cells over the scan netlist's (run hold_1)
set die_area_limit 69000.0             ;# the specification's outline goal, um2
set signal_layers M2-M7
set clock_layers M4-M7

# MACROS
# Macro origins sit on a 2.16 um grid in y (rows and M4 tracks agree there)
# and on a 0.432 um grid in x (sites and M5 tracks).
set macro_grid_x 0.432
set macro_grid_y 2.16
set west_strip 12.0                    ;# APB, synchronizers and west NoC stages
set pair_channel 10.0                  ;# between the two macros of a pair
set pair_gap 8.0                       ;# between the backs of the two ring pairs
set buffer_channel 10.0                ;# between the write buffer macros
set macro_halo 1.0                     ;# rows are cut this far around each macro
set corridor_width 10.0                ;# clock trunk corridor on the centre line

# The NoC band is centred on the core, 50 um high on the planned outline.
set band_height 50.0

# REGIONAL CLOCK GATES
set gate_offset 2.0                    ;# from the corridor edge
set gate_foot 5.0                      ;# above the core's foot, or the band's top

# PINS
set pin_layer_ns M5
set pin_layer_ew M4
set pin_layer_ew_upper M6
set pin_edge_margin 5.0                ;# no pins this close to a corner

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# Clusters of spare gates and flops for metal-only changes, on an even grid
# over the core and a denser one over the receive, reassembly and splitter
# control logic. The floorplan counts every grid point as a cluster.
set spare_gates {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  AO22x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_count 2
set spare_tie TIELOx1_ASAP7_75t_R
set spare_grid {16 7}                  ;# columns and rows over the core
set spare_regions {u_cg_rx u_cg_reasm u_cg_split}
set spare_region_grid {5 3}            ;# columns and rows over each region

# CLOCK TREE
# Clock buffers are SLVT, which brings the deepest region's tree 28 ps
# further inside the insertion limit than LVT.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_tap_buffer BUFx12_ASAP7_75t_SL
set clock_pad_buffer BUFx6f_ASAP7_75t_SL
set clock_trim_buffers {BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_gate_cell ICGx1_ASAP7_75t_L
set gate_arrival_limit 120             ;# ps, latest clock at a regional gate
set clock_max_skew 80                  ;# ps, across clk_tl and clk_fab sinks
set hold_margin 5                      ;# ps, at the FF corner

# REPAIR
# The scan_en and scan_mode trees are constant in the functional constraints
# but switch in shift, and sign-off judges their slew in both modes, so
# repair lifts the case analysis while it sizes them.
set test_ports {scan_en scan_mode}
proc repair_design_with_test_trees {} {
  unset_case_analysis [get_ports $::test_ports]
  repair_design -case_ports
  set_case_analysis 0 [get_ports $::test_ports]
}

# The delay cells are freed for hold repair, where one stands for two or three
# buffers on the input ports and scan paths.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FILL
# Every threshold flavour has its own implant, so each gap is filled in the
# flavour of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
set physical_cells {DECAP* FILLER* TAPCELL*}

# The resizer keeps to the synthesis cell set; no new flop may lack a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx* ICG* SDFL*}


# SCAN
# Sixteen chains, each inside one clock domain, shared out by flop count
# (19,512 clk_tl, 4,995 clk_fab, 1,154 clk_noc and 151 clk_apb flops with 32
# tags and no spares, so no chain passes 1,782). The ports take the same clocks in the
# constraints.
set scan_chains {
  clk_tl  {0 1 2 3 4 5 6 7 8 9 10}
  clk_fab {11 12 13}
  clk_noc {14}
  clk_apb {15}
}
set scan_out_buffer BUFx2_ASAP7_75t_R

set_thread_count 8
