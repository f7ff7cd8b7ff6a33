source flow/settings.tcl

# Port budgets count from the tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
set report_db 4_2_repaired.odb
set report_name report_cts
source flow/report.tcl

# CLOCK ARRIVALS
foreach clock {clk_tl clk_fab clk_noc clk_apb} {
  report_clock_latency -clock $clock
}
