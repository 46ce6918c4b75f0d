name,figure,value
ctc_bank,bench_cycles,101690
ctc_bank,bench_latency_cycles,14
ctc_bank,bench_lookups_per_cycle,2
ctc_bank,bench_lookups_per_cycle_spread,2
ctc_bank,bench_newflow_bank_redraws_10pct,0
ctc_bank,bench_newflow_bank_redraws_15pct,0
ctc_bank,bench_newflow_bank_redraws_5pct,0
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank0,16.4
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank1,16.74
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank2,16.97
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank3,16.71
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank4,16.54
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank5,16.64
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank0,16.96
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank1,16.95
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank2,16.8
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank3,16.51
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank4,16.54
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank5,16.23
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank0,16.82
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank1,16.7
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank2,16.51
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank3,16.59
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank4,16.57
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank5,16.81
ctc_bank,bench_newflow_lookups_per_cycle_10pct,2
ctc_bank,bench_newflow_lookups_per_cycle_15pct,1.997
ctc_bank,bench_newflow_lookups_per_cycle_5pct,2
ctc_bank,bench_newflow_slot_busy_pct_10pct,85.9
ctc_bank,bench_newflow_slot_busy_pct_15pct,89.3
ctc_bank,bench_newflow_slot_busy_pct_5pct,82.7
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
fernbird_ctc,bench_cycles,101690
fernbird_ctc,bench_latency_cycles,14
fernbird_ctc,bench_lookups_per_cycle,2
fernbird_ctc,bench_lookups_per_cycle_spread,2
fernbird_ctc,bench_newflow_bank_redraws_10pct,0
fernbird_ctc,bench_newflow_bank_redraws_15pct,0
fernbird_ctc,bench_newflow_bank_redraws_5pct,0
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank0,16.4
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank1,16.74
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank2,16.97
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank3,16.71
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank4,16.54
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank5,16.64
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank0,16.96
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank1,16.95
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank2,16.8
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank3,16.51
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank4,16.54
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank5,16.23
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank0,16.82
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank1,16.7
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank2,16.51
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank3,16.59
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank4,16.57
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank5,16.81
fernbird_ctc,bench_newflow_lookups_per_cycle_10pct,2
fernbird_ctc,bench_newflow_lookups_per_cycle_15pct,1.997
fernbird_ctc,bench_newflow_lookups_per_cycle_5pct,2
fernbird_ctc,bench_newflow_slot_busy_pct_10pct,85.9
fernbird_ctc,bench_newflow_slot_busy_pct_15pct,89.3
fernbird_ctc,bench_newflow_slot_busy_pct_5pct,82.7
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
fernbird_ctc,cell_area_um2,13193.9
fernbird_ctc,core_area_um2,46596.4
fernbird_ctc,die_area_um2,198773
fernbird_ctc,excepted_endpoints,780
fernbird_ctc,exceptions,16
fernbird_ctc,hold_slack_ns,0.009705
fernbird_ctc,max_delays_ns,1
fernbird_ctc,period_ns,1
fernbird_ctc,power_mw,261.861
fernbird_ctc,setup_slack_ns,0.06351
fernbird_ctc,synth_cells,38460
fernbird_ctc,timed_endpoints,134074
fernbird_ctc,wire_length_um,1.44076e+06
fernbird_ctc8,bench_cycles,107058
fernbird_ctc8,bench_latency_cycles,14
fernbird_ctc8,bench_lookups_per_cycle,2
fernbird_ctc8,bench_lookups_per_cycle_spread,2
fernbird_ctc8,bench_newflow_bank_redraws_10pct,0
fernbird_ctc8,bench_newflow_bank_redraws_15pct,0
fernbird_ctc8,bench_newflow_bank_redraws_5pct,0
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank0,12.49
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank1,12.38
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank2,12.73
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank3,12.01
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank4,12.56
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank5,12.59
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank6,12.62
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank7,12.61
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank0,12.78
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank1,12.7
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank2,12.66
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank3,12.24
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank4,12.16
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank5,12.54
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank6,12.61
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank7,12.31
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank0,12.36
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank1,12.49
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank2,12.32
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank3,12.37
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank4,12.86
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank5,12.44
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank6,12.62
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank7,12.56
fernbird_ctc8,bench_newflow_lookups_per_cycle_10pct,2
fernbird_ctc8,bench_newflow_lookups_per_cycle_15pct,2
fernbird_ctc8,bench_newflow_lookups_per_cycle_5pct,2
fernbird_ctc8,bench_newflow_slot_busy_pct_10pct,67.6
fernbird_ctc8,bench_newflow_slot_busy_pct_15pct,70
fernbird_ctc8,bench_newflow_slot_busy_pct_5pct,65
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
fernbird_ctc8,cell_area_um2,15981
fernbird_ctc8,core_area_um2,62236.4
fernbird_ctc8,die_area_um2,265030
fernbird_ctc8,excepted_endpoints,780
fernbird_ctc8,exceptions,16
fernbird_ctc8,hold_slack_ns,0.009042
fernbird_ctc8,max_delays_ns,1
fernbird_ctc8,period_ns,1
fernbird_ctc8,power_mw,345.543
fernbird_ctc8,setup_slack_ns,0.034809
fernbird_ctc8,synth_cells,39807
fernbird_ctc8,timed_endpoints,150408
fernbird_ctc8,wire_length_um,2.05955e+06
