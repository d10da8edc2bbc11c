# The congestion heat map needs the global router's grid in the session, so the saved routes
# are routed again with the stage's settings before the picture is taken.
if {[catch {
  read_db $::env(LAYOUT_DB)
  set image $::env(LAYOUT_IMAGE)
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 900.0}]
  set_thread_count 4
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $resolution ${image}_congestion.png
} message]} {
  puts "congestion image failed: $message"
  exit 1
}
exit
