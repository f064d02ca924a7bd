foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The router's own map stays inside its database, which this tool can't
# read, so the clock-tree layout is routed globally again here, on the flow's
# layers, and its congestion is drawn.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_report_file $::env(REPORT_FILE)

set resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 900.0 }]
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/Macro visible true
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
