create_clock -name clk_tl -period 1.000000 [get_ports {clk_tl}]
set_clock_uncertainty -setup 0.030000 clk_tl
set_clock_uncertainty -hold 0.010000 clk_tl
set_propagated_clock [get_clocks {clk_tl}]
create_clock -name clk_fab -period 2.000000 [get_ports {clk_fab}]
set_clock_uncertainty -setup 0.060000 clk_fab
set_clock_uncertainty -hold 0.010000 clk_fab
set_propagated_clock [get_clocks {clk_fab}]
create_clock -name clk_noc -period 1.000000 [get_ports {clk_noc}]
set_clock_uncertainty -setup 0.030000 clk_noc
set_clock_uncertainty -hold 0.010000 clk_noc
set_propagated_clock [get_clocks {clk_noc}]
create_clock -name clk_apb -period 10.000000 [get_ports {clk_apb}]
set_clock_uncertainty -setup 0.300000 clk_apb
set_clock_uncertainty -hold 0.010000 clk_apb
set_propagated_clock [get_clocks {clk_apb}]
