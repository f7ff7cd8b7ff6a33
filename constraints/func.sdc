# CLOCKS
# clk_tl and clk_fab come from the controller PLL with rising edges aligned, so
# they stay timed together with no exception between them.
create_clock -name clk_tl -period 1000 [get_ports clk_tl]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
create_clock -name clk_noc -period 1000 [get_ports clk_noc]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 30 [get_clocks clk_tl]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# CONTROLLER INTERFACE (clk_tl, south)
set ctl_inputs [get_ports {ctl_rx_valid ctl_rx_data* ctl_rx_sop* ctl_rx_eop* ctl_tx_ready ctl_tx_cr_*}]
set ctl_outputs [get_ports {ctl_rx_cr_* ctl_tx_valid ctl_tx_data* ctl_tx_sop* ctl_tx_eop*}]
set outside [at_mean_arrival clk_tl]
set_input_delay {*}$outside -max 400 $ctl_inputs
set_input_delay {*}$outside -min 0 $ctl_inputs
set_output_delay {*}$outside -max 400 $ctl_outputs
set_output_delay {*}$outside -min 0 $ctl_outputs

# FABRIC INTERFACE (clk_fab, north)
set fab_inputs [get_ports {fab_s_tvalid fab_s_tlast fab_s_tdata* fab_s_tkeep* fab_s_tuser* fab_m_tready fab_m_np_credit}]
set fab_outputs [get_ports {fab_s_tready fab_s_np_credit fab_m_tvalid fab_m_tlast fab_m_tdata* fab_m_tkeep* fab_m_tuser* fab_tl_active}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 1000 $fab_inputs
set_input_delay {*}$outside -min 0 $fab_inputs
set_output_delay {*}$outside -max 1000 $fab_outputs
set_output_delay {*}$outside -min 0 $fab_outputs

# NOC LINK (clk_noc, west and east)
set noc_inputs [get_ports {noc_w_in* noc_e_in*}]
set noc_outputs [get_ports {noc_e_out* noc_w_out*}]
set outside [at_mean_arrival clk_noc]
set_input_delay {*}$outside -max 450 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 450 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# APB (clk_apb, west)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN PORTS
# Each chain stays in one clock domain, so its ports take that clock, with 30%
# of the period outside. The controls go with clk_tl.
set outside [at_mean_arrival clk_tl]
set scan_tl [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$outside -max 300 $scan_tl
set_input_delay {*}$outside -min 0 $scan_tl
set scan_tl [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$outside -max 300 $scan_tl
set_output_delay {*}$outside -min 0 $scan_tl

set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 600 [get_ports {scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11] scan_out[12] scan_out[13]}]

set outside [at_mean_arrival clk_noc]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
# Each reset pin is asynchronous and enters a two-flop synchronizer in its own
# domain. The input delay only names that domain; the bound keeps the pin to
# the first stage within one period of the fastest clock it meets, and hold is
# left out because the synchronizer absorbs any arrival.
set_input_delay -clock clk_tl 0 [get_ports rst_tl_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_input_delay -clock clk_noc 0 [get_ports rst_noc_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_tl_n rst_fab_n rst_noc_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_tl_n rst_fab_n rst_noc_n rst_apb_n}]

# CLK_APB AND CLK_TL CROSSINGS
# The configuration copy and the counter snapshot cross by a four-phase
# handshake with the data held still while the request passes a two-flop
# synchronizer, which also takes the clk_apb reset into clk_tl. One clk_tl
# period bounds the data bus skew well inside the two cycles that the
# synchronizer takes, and hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_apb] -to [get_clocks clk_tl]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_tl]

# The acknowledges, the snapshot data and the clk_tl reset return the same
# way, the data held until the clk_apb side has taken them.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_tl] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_tl] -to [get_clocks clk_apb]

# CLK_FAB TO CLK_APB CROSSING
# The STATUS register reads the clk_fab side's reset through a two-flop
# synchronizer in clk_apb. The bound matches the other crossings, and hold has
# no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fab] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_apb]
