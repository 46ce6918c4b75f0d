name,figure,value
ctc_bank,bench_cycles,10982
ctc_bank,bench_latency_cycles,14
ctc_bank,bench_lookups_per_cycle,2
ctc_bank,bench_lookups_per_cycle_random,1.994
ctc_bank,bench_slot_busy_pct,79.2
ctc_bank,bench_slot_busy_pct_random,79
ctc_bank,bench_window_end_ns,6384
ctc_bank,bench_window_start_ns,2183
ctc_bank,cell_area_um2,5459.06
ctc_bank,core_area_um2,22844.2
ctc_bank,die_area_um2,23515.6
ctc_bank,excepted_endpoints,0
ctc_bank,exceptions,9
ctc_bank,hold_slack_ns,0.003815
ctc_bank,period_ns,1
ctc_bank,power_mw,38.3041
ctc_bank,setup_slack_ns,0.067165
ctc_bank,synth_cells,25256
ctc_bank,timed_endpoints,54519
ctc_bank,wire_length_um,306890
