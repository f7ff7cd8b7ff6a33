source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set band_y0 [expr {$die_height / 2 - $band_height / 2}]
set band_y1 [expr {$die_height / 2 + $band_height / 2}]

# Ports of a bus in bit order, and then the next bus; scalars stand alone.
proc ports {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} { lappend matched $name }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly from one point of an edge to another, on the
# layer's own tracks.
proc place_row {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    set origin [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
    set pitch [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
  } else {
    set origin [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}]
    set pitch [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {abs($step) < 2 * $pitch} { error "[llength $names] pins from $from to $to on $layer are closer than two tracks" }
  set last ""
  foreach name $names {
    set along [expr {$origin + round(($from - $origin) / $pitch) * $pitch}]
    if {$along eq $last} { error "two pins on one track at $along on $layer" }
    set last $along
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      west  { set location [list 0 $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set from [expr {$from + $step}]
  }
}

set west_half_x0 $pin_edge_margin
set west_half_x1 [expr {$die_width / 2 - $corridor_width}]
set east_half_x0 [expr {$die_width / 2 + $corridor_width}]
set east_half_x1 [expr {$die_width - $pin_edge_margin}]

# SOUTH
# Receive pins over the receive parser in the west half, with ctl_rx_valid
# nearest the corridor and the receive gate that it opens, transmit pins over
# the transmit unit in the east half, and the controller PLL's two clocks at
# the foot of the trunk corridor.
place_row [ports ctl_rx_cr_ph ctl_rx_cr_pd ctl_rx_cr_nph ctl_rx_data ctl_rx_eop_dw ctl_rx_eop ctl_rx_sop ctl_rx_valid] \
  south $pin_layer_ns $west_half_x0 $west_half_x1
place_row [ports clk_tl clk_fab] south $pin_layer_ns [expr {$die_width / 2 - 1.0}] [expr {$die_width / 2 + 1.0}]
place_row [ports ctl_tx_data ctl_tx_valid ctl_tx_sop ctl_tx_eop ctl_tx_eop_dw ctl_tx_ready ctl_tx_cr_ph ctl_tx_cr_nph ctl_tx_cr_ch ctl_tx_cr_pd ctl_tx_cr_cd] \
  south $pin_layer_ns $east_half_x0 $east_half_x1

# NORTH
# fab_m leaves from the gearbox in the west half, fab_s enters the splitter
# and transmit side in the east half.
place_row [ports fab_m_tdata fab_m_tkeep fab_m_tuser fab_m_tvalid fab_m_tlast fab_m_tready fab_m_np_credit fab_tl_active] \
  north $pin_layer_ns $west_half_x0 $west_half_x1
place_row [ports fab_s_tdata fab_s_tkeep fab_s_tuser fab_s_tvalid fab_s_tlast fab_s_tready fab_s_np_credit] \
  north $pin_layer_ns $east_half_x0 $east_half_x1

# WEST
# The NoC link spans the band on two layers. APB, resets and clk_apb sit
# below it beside the APB registers, and the test ports above it.
set noc_y0 [expr {$band_y0 + 1.0}]
set noc_y1 [expr {$band_y1 - 1.0}]
place_row [ports noc_w_in] west $pin_layer_ew $noc_y0 $noc_y1
place_row [ports noc_w_out] west $pin_layer_ew_upper $noc_y0 $noc_y1
place_row [ports clk_noc rst_noc_n] west $pin_layer_ew [expr {$band_y0 - 2.0}] [expr {$band_y0 - 3.0}]
place_row [ports clk_apb rst_apb_n rst_tl_n rst_fab_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr] \
  west $pin_layer_ew [expr {$band_y0 - 5.0}] [expr {$pin_edge_margin + 5.0}]
place_row [ports scan_en scan_mode scan_in scan_out] west $pin_layer_ew [expr {$band_y1 + 3.0}] [expr {$band_y1 + 23.0}]

# EAST
place_row [ports noc_e_out] east $pin_layer_ew $noc_y0 $noc_y1
place_row [ports noc_e_in] east $pin_layer_ew_upper $noc_y0 $noc_y1

# Every port must have been placed by one of the rows above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

write_db $build/place/2_3_pins.odb
