name,figure,value
marias_brg,bench_aligned_rx_beat_pct,100
marias_brg,bench_cpl_to_fab_m_ns,14
marias_brg,bench_host_fab_m_beat_pct,94.1
marias_brg,bench_host_ready75_fab_m_beat_pct,100
marias_brg,bench_host_ready75_rx_beat_pct,84.38
marias_brg,bench_host_rx_beat_pct,100
marias_brg,bench_mrd_to_fab_m_ns,116
marias_brg,bench_read_rtt_ns,504
marias_brg,bench_rx_beat_pct,99.72
marias_brg,bench_tx_beat_pct,100
marias_brg,bench_unaligned_read_rtt_ns,500
marias_brg,bench_unaligned_rx_beat_pct,99.72
marias_brg,bench_unaligned_tx_beat_pct,92.54
marias_brg,bench_unaligned_window_end_ns,42272.5
marias_brg,bench_unaligned_window_start_ns,2272.5
marias_brg,bench_window_end_ns,11872.5
marias_brg,bench_window_start_ns,1872.5
marias_brg,cell_area_um2,23965.2
marias_brg,core_area_um2,66272.7
marias_brg,die_area_um2,68650.8
marias_brg,excepted_endpoints,298
marias_brg,exceptions,17
marias_brg,hold_slack_ns,0.012148
marias_brg,max_delays_ns,1
marias_brg,period_ns,1
marias_brg,power_mw,107.268
marias_brg,setup_slack_ns,0.1486
marias_brg,synth_cells,128453
marias_brg,timed_endpoints,129569
marias_brg,wire_length_um,1.47362e+06
