# CLOCKS
# Scan shift runs every clock at 100 MHz from its own pin. clk_tl and clk_fab
# stay timed together, as in functional mode.
create_clock -name clk_tl -period 10000 [get_ports clk_tl]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Shift enable is on, which also holds every regional clock gate open, and
# scan mode hands the reset pins straight to the domains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The resets stay released while the chains shift, so that no flop is
# cleared in the middle of a load.
set_case_analysis 1 [get_ports {rst_tl_n rst_fab_n rst_noc_n rst_apb_n}]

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

# PORTS
# Every port keeps its functional clock, with 30% of the shift period outside.
set outside [at_mean_arrival clk_tl]
set tl_inputs [get_ports {ctl_rx_valid ctl_rx_data* ctl_rx_sop* ctl_rx_eop* ctl_tx_ready ctl_tx_cr_* scan_en scan_mode}]
set tl_outputs [get_ports {ctl_rx_cr_* ctl_tx_valid ctl_tx_data* ctl_tx_sop* ctl_tx_eop*}]
set_input_delay {*}$outside -max 3000 $tl_inputs
set_input_delay {*}$outside -min 0 $tl_inputs
set_output_delay {*}$outside -max 3000 $tl_outputs
set_output_delay {*}$outside -min 0 $tl_outputs

set outside [at_mean_arrival clk_fab]
set fab_inputs [get_ports {fab_s_tvalid fab_s_tlast fab_s_tdata* fab_s_tkeep* fab_s_tuser* fab_m_tready fab_m_np_credit}]
set fab_outputs [get_ports {fab_s_tready fab_s_np_credit fab_m_tvalid fab_m_tlast fab_m_tdata* fab_m_tkeep* fab_m_tuser* fab_tl_active}]
set_input_delay {*}$outside -max 3000 $fab_inputs
set_input_delay {*}$outside -min 0 $fab_inputs
set_output_delay {*}$outside -max 3000 $fab_outputs
set_output_delay {*}$outside -min 0 $fab_outputs

set outside [at_mean_arrival clk_noc]
set_input_delay {*}$outside -max 3000 [get_ports {noc_w_in* noc_e_in*}]
set_input_delay {*}$outside -min 0 [get_ports {noc_w_in* noc_e_in*}]
set_output_delay {*}$outside -max 3000 [get_ports {noc_e_out* noc_w_out*}]
set_output_delay {*}$outside -min 0 [get_ports {noc_e_out* noc_w_out*}]

set outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 3000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 3000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN CHAINS
# Chains 0 to 10 shift in clk_tl, 11 to 13 in clk_fab, 14 in clk_noc and 15
# in clk_apb.
set outside [at_mean_arrival clk_tl]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11] scan_out[12] scan_out[13]}]

set outside [at_mean_arrival clk_noc]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS TO AND FROM CLK_APB
# The functional handshakes still join clk_apb and clk_tl, and the clocks are
# unrelated here too. Each keeps its functional bound, and hold has no meaning
# between unrelated clocks. The clk_fab status crossing carries only the
# reset, which is constant while the chains shift.

# Configuration and snapshot requests and their data into clk_tl
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_apb] -to [get_clocks clk_tl]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_tl]

# Acknowledges and snapshot data into clk_apb
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_tl] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_tl] -to [get_clocks clk_apb]
