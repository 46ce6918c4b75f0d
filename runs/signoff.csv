name,figure,value
ctc_bank,bench_cycles,55416
ctc_bank,bench_latency_cycles,14
ctc_bank,bench_lookups_per_cycle,2
ctc_bank,bench_lookups_per_cycle_spread,2
ctc_bank,bench_newflow_bank_redraws,0
ctc_bank,bench_newflow_lookup_share_pct_bank0,16.95
ctc_bank,bench_newflow_lookup_share_pct_bank1,16.61
ctc_bank,bench_newflow_lookup_share_pct_bank2,16.9
ctc_bank,bench_newflow_lookup_share_pct_bank3,16.58
ctc_bank,bench_newflow_lookup_share_pct_bank4,16.46
ctc_bank,bench_newflow_lookup_share_pct_bank5,16.5
ctc_bank,bench_newflow_lookups_per_cycle,1.992
ctc_bank,bench_newflow_percent,10
ctc_bank,bench_newflow_slot_busy_pct,85.8
ctc_bank,bench_ring_core_reset_wrong,0
ctc_bank,bench_ring_core_reset_wrong_op0,0
ctc_bank,bench_ring_core_reset_wrong_op1,0
ctc_bank,bench_ring_core_reset_wrong_op2,0
ctc_bank,bench_slot_busy_pct,79.2
ctc_bank,bench_slot_busy_pct_bank0,81.3
ctc_bank,bench_slot_busy_pct_bank1,78.7
ctc_bank,bench_slot_busy_pct_bank2,79.1
ctc_bank,bench_slot_busy_pct_bank3,79
ctc_bank,bench_slot_busy_pct_bank4,79.4
ctc_bank,bench_slot_busy_pct_bank5,77.6
ctc_bank,bench_slot_busy_pct_spread,79.2
ctc_bank,bench_slots_busy_bank0,1667
ctc_bank,bench_slots_busy_bank1,1614
ctc_bank,bench_slots_busy_bank2,1622
ctc_bank,bench_slots_busy_bank3,1620
ctc_bank,bench_slots_busy_bank4,1628
ctc_bank,bench_slots_busy_bank5,1591
ctc_bank,bench_slots_busy_total,9742
ctc_bank,bench_slots_offered_total,12300
ctc_bank,bench_window_end_ns,6384
ctc_bank,bench_window_start_ns,2183
ctc_bank,cell_area_um2,5649.15
ctc_bank,core_area_um2,22844.2
ctc_bank,die_area_um2,23515.6
ctc_bank,excepted_endpoints,0
ctc_bank,exceptions,9
ctc_bank,hold_slack_ns,0.006206
ctc_bank,period_ns,1
ctc_bank,power_mw,38.8043
ctc_bank,setup_slack_ns,0.062592
ctc_bank,synth_cells,25270
ctc_bank,timed_endpoints,54599
ctc_bank,wire_length_um,311388
fernbird_ctc,bench_cycles,55416
fernbird_ctc,bench_latency_cycles,14
fernbird_ctc,bench_lookups_per_cycle,2
fernbird_ctc,bench_lookups_per_cycle_spread,2
fernbird_ctc,bench_newflow_bank_redraws,0
fernbird_ctc,bench_newflow_lookup_share_pct_bank0,16.95
fernbird_ctc,bench_newflow_lookup_share_pct_bank1,16.61
fernbird_ctc,bench_newflow_lookup_share_pct_bank2,16.9
fernbird_ctc,bench_newflow_lookup_share_pct_bank3,16.58
fernbird_ctc,bench_newflow_lookup_share_pct_bank4,16.46
fernbird_ctc,bench_newflow_lookup_share_pct_bank5,16.5
fernbird_ctc,bench_newflow_lookups_per_cycle,1.992
fernbird_ctc,bench_newflow_percent,10
fernbird_ctc,bench_newflow_slot_busy_pct,85.8
fernbird_ctc,bench_ring_core_reset_wrong,0
fernbird_ctc,bench_ring_core_reset_wrong_op0,0
fernbird_ctc,bench_ring_core_reset_wrong_op1,0
fernbird_ctc,bench_ring_core_reset_wrong_op2,0
fernbird_ctc,bench_slot_busy_pct,79.2
fernbird_ctc,bench_slot_busy_pct_bank0,81.3
fernbird_ctc,bench_slot_busy_pct_bank1,78.7
fernbird_ctc,bench_slot_busy_pct_bank2,79.1
fernbird_ctc,bench_slot_busy_pct_bank3,79
fernbird_ctc,bench_slot_busy_pct_bank4,79.4
fernbird_ctc,bench_slot_busy_pct_bank5,77.6
fernbird_ctc,bench_slot_busy_pct_spread,79.2
fernbird_ctc,bench_slots_busy_bank0,1667
fernbird_ctc,bench_slots_busy_bank1,1614
fernbird_ctc,bench_slots_busy_bank2,1622
fernbird_ctc,bench_slots_busy_bank3,1620
fernbird_ctc,bench_slots_busy_bank4,1628
fernbird_ctc,bench_slots_busy_bank5,1591
fernbird_ctc,bench_slots_busy_total,9742
fernbird_ctc,bench_slots_offered_total,12300
fernbird_ctc,bench_window_end_ns,6384
fernbird_ctc,bench_window_start_ns,2183
fernbird_ctc,cell_area_um2,10368
fernbird_ctc,core_area_um2,46596.4
fernbird_ctc,die_area_um2,198773
fernbird_ctc,excepted_endpoints,780
fernbird_ctc,exceptions,16
fernbird_ctc,hold_slack_ns,0.008528
fernbird_ctc,max_delays_ns,1
fernbird_ctc,period_ns,1
fernbird_ctc,power_mw,257.385
fernbird_ctc,setup_slack_ns,0.077808
fernbird_ctc,synth_cells,30169
fernbird_ctc,timed_endpoints,108701
fernbird_ctc,wire_length_um,1.28121e+06
fernbird_ctc8,bench_cycles,61260
fernbird_ctc8,bench_latency_cycles,14
fernbird_ctc8,bench_lookups_per_cycle,2
fernbird_ctc8,bench_lookups_per_cycle_spread,2
fernbird_ctc8,bench_newflow_bank_redraws,0
fernbird_ctc8,bench_newflow_lookup_share_pct_bank0,12.81
fernbird_ctc8,bench_newflow_lookup_share_pct_bank1,12.42
fernbird_ctc8,bench_newflow_lookup_share_pct_bank2,12.55
fernbird_ctc8,bench_newflow_lookup_share_pct_bank3,12.36
fernbird_ctc8,bench_newflow_lookup_share_pct_bank4,12.86
fernbird_ctc8,bench_newflow_lookup_share_pct_bank5,12.22
fernbird_ctc8,bench_newflow_lookup_share_pct_bank6,12.21
fernbird_ctc8,bench_newflow_lookup_share_pct_bank7,12.57
fernbird_ctc8,bench_newflow_lookups_per_cycle,2
fernbird_ctc8,bench_newflow_percent,10
fernbird_ctc8,bench_newflow_slot_busy_pct,67.7
fernbird_ctc8,bench_ring_core_reset_wrong,0
fernbird_ctc8,bench_ring_core_reset_wrong_op0,0
fernbird_ctc8,bench_ring_core_reset_wrong_op1,0
fernbird_ctc8,bench_ring_core_reset_wrong_op2,0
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
fernbird_ctc8,cell_area_um2,12458
fernbird_ctc8,core_area_um2,62236.4
fernbird_ctc8,die_area_um2,265030
fernbird_ctc8,excepted_endpoints,780
fernbird_ctc8,exceptions,16
fernbird_ctc8,hold_slack_ns,0.008453
fernbird_ctc8,max_delays_ns,1
fernbird_ctc8,period_ns,1
fernbird_ctc8,power_mw,339.973
fernbird_ctc8,setup_slack_ns,0.043279
fernbird_ctc8,synth_cells,32461
fernbird_ctc8,timed_endpoints,124854
fernbird_ctc8,wire_length_um,1.80875e+06
