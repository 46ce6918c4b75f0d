# Pictures of the placed top: the layout and its routing congestion
# The router's database does not open here, so the layout comes in as DEF. The congestion map
# needs a global route in this session, which runs with the flow's own layer settings; the
# figures that count are those of congestion.rpt.

set_thread_count $::env(TOP_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_BANK_LEF)
read_def $::env(RESULTS_DIR)/3_place.def

# Views, drawn once the viewer is up
proc save_views {} {
  set images $::env(REPORTS_DIR)
  set resolution 0.25
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $images/placed.png

  # Middle of the spine, close enough to tell cells apart
  set block [ord::get_db_block]
  set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xCenter]]}]
  set rows [$block getRows]
  set bottom [ord::dbu_to_microns [[[lindex $rows 0] getBBox] yMin]]
  set top [ord::dbu_to_microns [[[lindex $rows end] getBBox] yMax]]
  foreach row $rows {
    set bottom [expr {min($bottom, [ord::dbu_to_microns [[$row getBBox] yMin]])}]
    set top [expr {max($top, [ord::dbu_to_microns [[$row getBBox] yMax]])}]
  }
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.05 -area [list [expr {$middle - 80}] [expr {$bottom - 4}] [expr {$middle + 80}] \
    [expr {$top + 4}]] $images/placed_detail.png

  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $resolution $images/congestion.png
}
gui::show save_views false
