name,figure,value
ctc_bank,bench_cycles,10979
ctc_bank,bench_latency_cycles,14
ctc_bank,bench_lookups_per_cycle,1.995
ctc_bank,bench_lookups_per_cycle_spread,2
ctc_bank,bench_slot_busy_pct,79
ctc_bank,bench_slot_busy_pct_bank0,79.9
ctc_bank,bench_slot_busy_pct_bank1,76.5
ctc_bank,bench_slot_busy_pct_bank2,79.2
ctc_bank,bench_slot_busy_pct_bank3,77.9
ctc_bank,bench_slot_busy_pct_bank4,81.4
ctc_bank,bench_slot_busy_pct_bank5,79.3
ctc_bank,bench_slot_busy_pct_spread,79.2
ctc_bank,bench_slots_busy_bank0,1638
ctc_bank,bench_slots_busy_bank1,1569
ctc_bank,bench_slots_busy_bank2,1624
ctc_bank,bench_slots_busy_bank3,1596
ctc_bank,bench_slots_busy_bank4,1669
ctc_bank,bench_slots_busy_bank5,1625
ctc_bank,bench_slots_busy_total,9721
ctc_bank,bench_slots_offered_total,12300
ctc_bank,bench_window_end_ns,6384
ctc_bank,bench_window_start_ns,2183
ctc_bank,cell_area_um2,5648.89
ctc_bank,core_area_um2,22844.2
ctc_bank,die_area_um2,23515.6
ctc_bank,excepted_endpoints,0
ctc_bank,exceptions,9
ctc_bank,hold_slack_ns,0.004776
ctc_bank,period_ns,1
ctc_bank,power_mw,38.6363
ctc_bank,setup_slack_ns,0.05908
ctc_bank,synth_cells,25256
ctc_bank,timed_endpoints,54605
ctc_bank,wire_length_um,306393
fernbird_ctc,bench_cycles,10979
fernbird_ctc,bench_latency_cycles,14
fernbird_ctc,bench_lookups_per_cycle,1.995
fernbird_ctc,bench_lookups_per_cycle_spread,2
fernbird_ctc,bench_slot_busy_pct,79
fernbird_ctc,bench_slot_busy_pct_bank0,79.9
fernbird_ctc,bench_slot_busy_pct_bank1,76.5
fernbird_ctc,bench_slot_busy_pct_bank2,79.2
fernbird_ctc,bench_slot_busy_pct_bank3,77.9
fernbird_ctc,bench_slot_busy_pct_bank4,81.4
fernbird_ctc,bench_slot_busy_pct_bank5,79.3
fernbird_ctc,bench_slot_busy_pct_spread,79.2
fernbird_ctc,bench_slots_busy_bank0,1638
fernbird_ctc,bench_slots_busy_bank1,1569
fernbird_ctc,bench_slots_busy_bank2,1624
fernbird_ctc,bench_slots_busy_bank3,1596
fernbird_ctc,bench_slots_busy_bank4,1669
fernbird_ctc,bench_slots_busy_bank5,1625
fernbird_ctc,bench_slots_busy_total,9721
fernbird_ctc,bench_slots_offered_total,12300
fernbird_ctc,bench_window_end_ns,6384
fernbird_ctc,bench_window_start_ns,2183
fernbird_ctc,cell_area_um2,9370.89
fernbird_ctc,core_area_um2,46596.4
fernbird_ctc,die_area_um2,198773
fernbird_ctc,excepted_endpoints,792
fernbird_ctc,exceptions,16
fernbird_ctc,hold_slack_ns,0.010094
fernbird_ctc,max_delays_ns,1
fernbird_ctc,period_ns,1
fernbird_ctc,power_mw,253.722
fernbird_ctc,setup_slack_ns,0.07789
fernbird_ctc,synth_cells,26373
fernbird_ctc,timed_endpoints,93635
fernbird_ctc,wire_length_um,1.21432e+06
fernbird_ctc8,bench_cycles,11196
fernbird_ctc8,bench_latency_cycles,14
fernbird_ctc8,bench_lookups_per_cycle,2
fernbird_ctc8,bench_lookups_per_cycle_spread,2
fernbird_ctc8,bench_slot_busy_pct,62.5
fernbird_ctc8,bench_slot_busy_pct_bank0,63.9
fernbird_ctc8,bench_slot_busy_pct_bank1,64.5
fernbird_ctc8,bench_slot_busy_pct_bank2,62.2
fernbird_ctc8,bench_slot_busy_pct_bank3,63.3
fernbird_ctc8,bench_slot_busy_pct_bank4,61.4
fernbird_ctc8,bench_slot_busy_pct_bank5,61.9
fernbird_ctc8,bench_slot_busy_pct_bank6,58.8
fernbird_ctc8,bench_slot_busy_pct_bank7,64.3
fernbird_ctc8,bench_slot_busy_pct_spread,62.5
fernbird_ctc8,bench_slots_busy_bank0,1310
fernbird_ctc8,bench_slots_busy_bank1,1322
fernbird_ctc8,bench_slots_busy_bank2,1275
fernbird_ctc8,bench_slots_busy_bank3,1297
fernbird_ctc8,bench_slots_busy_bank4,1259
fernbird_ctc8,bench_slots_busy_bank5,1269
fernbird_ctc8,bench_slots_busy_bank6,1205
fernbird_ctc8,bench_slots_busy_bank7,1319
fernbird_ctc8,bench_slots_busy_total,10256
fernbird_ctc8,bench_slots_offered_total,16400
fernbird_ctc8,bench_window_end_ns,6604
fernbird_ctc8,bench_window_start_ns,2403
fernbird_ctc8,cell_area_um2,11090.3
fernbird_ctc8,core_area_um2,62236.4
fernbird_ctc8,die_area_um2,265030
fernbird_ctc8,excepted_endpoints,792
fernbird_ctc8,exceptions,16
fernbird_ctc8,hold_slack_ns,0.008392
fernbird_ctc8,max_delays_ns,1
fernbird_ctc8,period_ns,1
fernbird_ctc8,power_mw,336.746
fernbird_ctc8,setup_slack_ns,0.039643
fernbird_ctc8,synth_cells,28598
fernbird_ctc8,timed_endpoints,109674
fernbird_ctc8,wire_length_um,1.74947e+06
