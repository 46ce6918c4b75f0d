# Congestion estimate of the detailed placement, by a global route that is not kept

read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_6_congestion.rpt -verbose
