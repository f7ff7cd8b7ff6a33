name,figure,value
marias_brg,bench_cpl_to_fab_m_ns,14
marias_brg,bench_mrd_to_fab_m_ns,116
marias_brg,bench_read_rtt_ns,501
marias_brg,bench_rx_beat_pct,100
marias_brg,bench_tx_beat_pct,100
marias_brg,bench_window_end_ns,11872.5
marias_brg,bench_window_start_ns,1872.5
marias_brg,cell_area_um2,21086.2
marias_brg,core_area_um2,55001.8
marias_brg,die_area_um2,57169.9
marias_brg,excepted_endpoints,298
marias_brg,exceptions,17
marias_brg,hold_slack_ns,0.01172
marias_brg,max_delays_ns,1
marias_brg,period_ns,1
marias_brg,power_mw,99.7562
marias_brg,setup_slack_ns,0.101012
marias_brg,synth_cells,114548
marias_brg,timed_endpoints,114953
marias_brg,wire_length_um,1.3131e+06
