name,figure,value
qm_slice,bench_cycles,94103
qm_slice,bench_cycles_per_cell,5.59
qm_slice,bench_long_rx_beats_per_cycle,1
qm_slice,bench_long_tx_beats_per_cycle,1
qm_slice,bench_min_port_gbps,104.78
qm_slice,bench_min_rx_gbps,105
qm_slice,bench_min_tx_gbps,104.78
qm_slice,bench_odd_port_gbps,53.18
qm_slice,bench_offered_cycles_per_cell,7.42
qm_slice,bench_read_response_cycles,428.6
qm_slice,bench_rx_beats_per_cycle_48,1
qm_slice,bench_rx_beats_per_cycle_512,1
qm_slice,bench_rx_beats_per_cycle_64,1
qm_slice,bench_rx_beats_per_cycle_one_beat,0.427
qm_slice,bench_same_cycle_returns,2213
qm_slice,bench_stored_mixed_tx_beats_per_cycle,1
qm_slice,bench_stored_mixed_tx_idle_cycles,0
qm_slice,bench_stored_one_beat_jitter_tx_beats_per_cycle,1
qm_slice,bench_stored_one_beat_jitter_tx_idle_cycles,0
qm_slice,bench_stored_one_beat_long_even_tx_beats_per_cycle,1
qm_slice,bench_stored_one_beat_long_even_tx_idle_cycles,0
qm_slice,bench_stored_one_beat_long_jitter_tx_beats_per_cycle,1
qm_slice,bench_stored_one_beat_long_jitter_tx_idle_cycles,0
qm_slice,bench_stored_one_beat_long_odd_tx_beats_per_cycle,1
qm_slice,bench_stored_one_beat_long_odd_tx_idle_cycles,0
qm_slice,bench_stored_one_beat_tx_beats_per_cycle,1
qm_slice,bench_stored_one_beat_tx_idle_cycles,0
qm_slice,bench_stored_short_tx_beats_per_cycle,1
qm_slice,bench_stored_short_tx_idle_cycles,0
qm_slice,bench_tx_idle_cycles,0
qm_slice,bench_window_end_ns,25374.9
qm_slice,bench_window_start_ns,5302.1
qm_slice,cell_area_um2,12340.5
qm_slice,core_area_um2,52835.4
qm_slice,die_area_um2,53218.6
qm_slice,excepted_endpoints,0
qm_slice,exceptions,4
qm_slice,hold_slack_ns,0.005835
qm_slice,period_ns,0.909
qm_slice,power_mw,122.997
qm_slice,setup_slack_ns,0.041809
qm_slice,synth_cells,54406
qm_slice,timed_endpoints,85743
qm_slice,wire_length_um,937302
qm_slice_eco,bench_cycles,38240
qm_slice_eco,bench_cycles_per_cell,5.62
qm_slice_eco,bench_min_port_gbps,104.8
qm_slice_eco,bench_min_rx_gbps,104.99
qm_slice_eco,bench_min_tx_gbps,104.8
qm_slice_eco,bench_odd_port_gbps,52.66
qm_slice_eco,bench_offered_cycles_per_cell,7.4
qm_slice_eco,bench_read_response_cycles,655
qm_slice_eco,bench_same_cycle_returns,1762
qm_slice_eco,bench_window_end_ns,25374.9
qm_slice_eco,bench_window_start_ns,5302.1
qm_slice_eco,cell_area_um2,10842.8
qm_slice_eco,core_area_um2,52835.4
qm_slice_eco,die_area_um2,53218.6
qm_slice_eco,excepted_endpoints,0
qm_slice_eco,exceptions,4
qm_slice_eco,hold_slack_ns,0.002081
qm_slice_eco,period_ns,0.909
qm_slice_eco,power_mw,123.278
qm_slice_eco,setup_slack_ns,0.022751
qm_slice_eco,synth_cells,45775
qm_slice_eco,timed_endpoints,77151
qm_slice_eco,wire_length_um,849201
tejat_qm,bench_cycles,38114
tejat_qm,bench_cycles_per_cell,5.69
tejat_qm,bench_min_port_gbps,104.8
tejat_qm,bench_min_rx_gbps,104.99
tejat_qm,bench_min_tx_gbps,104.8
tejat_qm,bench_odd_port_gbps,52.57
tejat_qm,bench_offered_cycles_per_cell,7.4
tejat_qm,bench_read_response_cycles,655
tejat_qm,bench_same_cycle_returns,1750
tejat_qm,bench_window_end_ns,25374.9
tejat_qm,bench_window_start_ns,5302.1
tejat_qm,cell_area_um2,13283.8
tejat_qm,core_area_um2,262857
tejat_qm,die_area_um2,430339
tejat_qm,excepted_endpoints,956
tejat_qm,exceptions,20
tejat_qm,hold_slack_ns,0.007967
tejat_qm,max_delays_ns,0.909
tejat_qm,multicycles,3
tejat_qm,period_ns,0.909
tejat_qm,power_mw,781.983
tejat_qm,setup_slack_ns,0.018671
tejat_qm,synth_cells,33852
tejat_qm,timed_endpoints,72359
tejat_qm,wire_length_um,3.89308e+06
tejat_qm_eco,bench_cycles,94103
tejat_qm_eco,bench_cycles_per_cell,5.59
tejat_qm_eco,bench_long_rx_beats_per_cycle,1
tejat_qm_eco,bench_long_tx_beats_per_cycle,1
tejat_qm_eco,bench_min_port_gbps,104.78
tejat_qm_eco,bench_min_rx_gbps,105
tejat_qm_eco,bench_min_tx_gbps,104.78
tejat_qm_eco,bench_odd_port_gbps,53.18
tejat_qm_eco,bench_offered_cycles_per_cell,7.42
tejat_qm_eco,bench_read_response_cycles,428.6
tejat_qm_eco,bench_rx_beats_per_cycle_48,1
tejat_qm_eco,bench_rx_beats_per_cycle_512,1
tejat_qm_eco,bench_rx_beats_per_cycle_64,1
tejat_qm_eco,bench_rx_beats_per_cycle_one_beat,0.427
tejat_qm_eco,bench_same_cycle_returns,2213
tejat_qm_eco,bench_stored_mixed_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_mixed_tx_idle_cycles,0
tejat_qm_eco,bench_stored_one_beat_jitter_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_one_beat_jitter_tx_idle_cycles,0
tejat_qm_eco,bench_stored_one_beat_long_even_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_one_beat_long_even_tx_idle_cycles,0
tejat_qm_eco,bench_stored_one_beat_long_jitter_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_one_beat_long_jitter_tx_idle_cycles,0
tejat_qm_eco,bench_stored_one_beat_long_odd_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_one_beat_long_odd_tx_idle_cycles,0
tejat_qm_eco,bench_stored_one_beat_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_one_beat_tx_idle_cycles,0
tejat_qm_eco,bench_stored_short_tx_beats_per_cycle,1
tejat_qm_eco,bench_stored_short_tx_idle_cycles,0
tejat_qm_eco,bench_tx_idle_cycles,0
tejat_qm_eco,bench_window_end_ns,25374.9
tejat_qm_eco,bench_window_start_ns,5302.1
tejat_qm_eco,cell_area_um2,13283.8
tejat_qm_eco,core_area_um2,262857
tejat_qm_eco,die_area_um2,430339
tejat_qm_eco,excepted_endpoints,956
tejat_qm_eco,exceptions,20
tejat_qm_eco,hold_slack_ns,0.007967
tejat_qm_eco,max_delays_ns,0.909
tejat_qm_eco,multicycles,3
tejat_qm_eco,period_ns,0.909
tejat_qm_eco,power_mw,766.431
tejat_qm_eco,setup_slack_ns,0.020607
tejat_qm_eco,synth_cells,33852
tejat_qm_eco,timed_endpoints,72359
tejat_qm_eco,wire_length_um,3.89308e+06
