name,figure,value
ctc_bank,bench_cycles,99914
ctc_bank,bench_latency_cycles,14
ctc_bank,bench_lookups_per_cycle,2
ctc_bank,bench_lookups_per_cycle_spread,2
ctc_bank,bench_newflow_bank_redraws_10pct,0
ctc_bank,bench_newflow_bank_redraws_15pct,0
ctc_bank,bench_newflow_bank_redraws_5pct,0
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank0,16.81
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank1,16.77
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank2,16.44
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank3,16.55
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank4,16.8
ctc_bank,bench_newflow_lookup_share_pct_10pct_bank5,16.63
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank0,16.66
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank1,16.76
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank2,16.77
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank3,16.67
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank4,16.56
ctc_bank,bench_newflow_lookup_share_pct_15pct_bank5,16.58
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank0,16.59
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank1,16.71
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank2,16.67
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank3,16.73
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank4,16.47
ctc_bank,bench_newflow_lookup_share_pct_5pct_bank5,16.83
ctc_bank,bench_newflow_lookups_per_cycle_10pct,2
ctc_bank,bench_newflow_lookups_per_cycle_15pct,2
ctc_bank,bench_newflow_lookups_per_cycle_5pct,2
ctc_bank,bench_newflow_slot_busy_pct_10pct,85
ctc_bank,bench_newflow_slot_busy_pct_15pct,87.1
ctc_bank,bench_newflow_slot_busy_pct_5pct,82.4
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
ctc_bank,bench_slots_busy_bank0,1666
ctc_bank,bench_slots_busy_bank1,1613
ctc_bank,bench_slots_busy_bank2,1621
ctc_bank,bench_slots_busy_bank3,1619
ctc_bank,bench_slots_busy_bank4,1627
ctc_bank,bench_slots_busy_bank5,1590
ctc_bank,bench_slots_busy_total,9736
ctc_bank,bench_slots_offered_total,12300
ctc_bank,bench_window_end_ns,6384
ctc_bank,bench_window_start_ns,2183
ctc_bank,cell_area_um2,5674.48
ctc_bank,core_area_um2,22844.2
ctc_bank,die_area_um2,23515.6
ctc_bank,excepted_endpoints,0
ctc_bank,exceptions,9
ctc_bank,hold_slack_ns,0.005524
ctc_bank,period_ns,1
ctc_bank,power_mw,38.9645
ctc_bank,setup_slack_ns,0.058123
ctc_bank,synth_cells,25342
ctc_bank,timed_endpoints,54629
ctc_bank,wire_length_um,307115
fernbird_ctc,bench_cycles,99914
fernbird_ctc,bench_latency_cycles,14
fernbird_ctc,bench_lookups_per_cycle,2
fernbird_ctc,bench_lookups_per_cycle_spread,2
fernbird_ctc,bench_newflow_bank_redraws_10pct,0
fernbird_ctc,bench_newflow_bank_redraws_15pct,0
fernbird_ctc,bench_newflow_bank_redraws_5pct,0
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank0,16.81
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank1,16.77
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank2,16.44
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank3,16.55
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank4,16.8
fernbird_ctc,bench_newflow_lookup_share_pct_10pct_bank5,16.63
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank0,16.66
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank1,16.76
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank2,16.77
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank3,16.67
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank4,16.56
fernbird_ctc,bench_newflow_lookup_share_pct_15pct_bank5,16.58
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank0,16.59
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank1,16.71
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank2,16.67
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank3,16.73
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank4,16.47
fernbird_ctc,bench_newflow_lookup_share_pct_5pct_bank5,16.83
fernbird_ctc,bench_newflow_lookups_per_cycle_10pct,2
fernbird_ctc,bench_newflow_lookups_per_cycle_15pct,2
fernbird_ctc,bench_newflow_lookups_per_cycle_5pct,2
fernbird_ctc,bench_newflow_slot_busy_pct_10pct,85
fernbird_ctc,bench_newflow_slot_busy_pct_15pct,87.1
fernbird_ctc,bench_newflow_slot_busy_pct_5pct,82.4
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
fernbird_ctc,bench_slots_busy_bank0,1666
fernbird_ctc,bench_slots_busy_bank1,1613
fernbird_ctc,bench_slots_busy_bank2,1621
fernbird_ctc,bench_slots_busy_bank3,1619
fernbird_ctc,bench_slots_busy_bank4,1627
fernbird_ctc,bench_slots_busy_bank5,1590
fernbird_ctc,bench_slots_busy_total,9736
fernbird_ctc,bench_slots_offered_total,12300
fernbird_ctc,bench_window_end_ns,6384
fernbird_ctc,bench_window_start_ns,2183
fernbird_ctc,cell_area_um2,12838.9
fernbird_ctc,core_area_um2,46596.4
fernbird_ctc,die_area_um2,198773
fernbird_ctc,excepted_endpoints,780
fernbird_ctc,exceptions,16
fernbird_ctc,hold_slack_ns,0.006834
fernbird_ctc,max_delays_ns,1
fernbird_ctc,period_ns,1
fernbird_ctc,power_mw,262.34
fernbird_ctc,setup_slack_ns,0.080438
fernbird_ctc,synth_cells,37749
fernbird_ctc,timed_endpoints,134059
fernbird_ctc,wire_length_um,1.44588e+06
fernbird_ctc8,bench_cycles,104548
fernbird_ctc8,bench_latency_cycles,14
fernbird_ctc8,bench_lookups_per_cycle,2
fernbird_ctc8,bench_lookups_per_cycle_spread,2
fernbird_ctc8,bench_newflow_bank_redraws_10pct,0
fernbird_ctc8,bench_newflow_bank_redraws_15pct,0
fernbird_ctc8,bench_newflow_bank_redraws_5pct,0
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank0,12.98
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank1,12.46
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank2,12.34
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank3,12.13
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank4,12.4
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank5,12.54
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank6,12.58
fernbird_ctc8,bench_newflow_lookup_share_pct_10pct_bank7,12.57
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank0,12.65
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank1,12.68
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank2,12.52
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank3,12.74
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank4,12.31
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank5,12.33
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank6,12.34
fernbird_ctc8,bench_newflow_lookup_share_pct_15pct_bank7,12.43
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank0,12.71
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank1,12.4
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank2,12.54
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank3,12.3
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank4,12.68
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank5,12.45
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank6,12.31
fernbird_ctc8,bench_newflow_lookup_share_pct_5pct_bank7,12.61
fernbird_ctc8,bench_newflow_lookups_per_cycle_10pct,2
fernbird_ctc8,bench_newflow_lookups_per_cycle_15pct,2
fernbird_ctc8,bench_newflow_lookups_per_cycle_5pct,2
fernbird_ctc8,bench_newflow_slot_busy_pct_10pct,67.5
fernbird_ctc8,bench_newflow_slot_busy_pct_15pct,70
fernbird_ctc8,bench_newflow_slot_busy_pct_5pct,65.1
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
fernbird_ctc8,cell_area_um2,15438.3
fernbird_ctc8,core_area_um2,62236.4
fernbird_ctc8,die_area_um2,265030
fernbird_ctc8,excepted_endpoints,780
fernbird_ctc8,exceptions,16
fernbird_ctc8,hold_slack_ns,0.00654
fernbird_ctc8,max_delays_ns,1
fernbird_ctc8,period_ns,1
fernbird_ctc8,power_mw,345.834
fernbird_ctc8,setup_slack_ns,0.044038
fernbird_ctc8,synth_cells,39932
fernbird_ctc8,timed_endpoints,150405
fernbird_ctc8,wire_length_um,2.0792e+06
