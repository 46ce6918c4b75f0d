# Congestion map of the clock-tree database, from a global route with the flow's own settings
# The router's database does not open here, so the layout comes in as DEF and is routed again
# in this session. The figures that count are those of the flow's global route.

set_thread_count $::env(TOP_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_LEF)
read_def $::env(DEF_FILE)

proc save_map {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE)
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(IMAGE_FILE)
}
gui::show save_map false
