source $::env(FLOW_SCRIPTS)/open.tcl
open_stage $build/9_global_route.odb

# GLOBAL ROUTE AGAIN
# The heat map reads the router's own grid, which a database does not keep, so the routed
# design is routed globally once more with the stage's layers and adjustments.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

# PICTURE
# Heat maps draw only in a window, so the picture is taken in an offscreen one.
set ::congestion_picture $build/reports/congestion.png
gui::show {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 1000 $::congestion_picture
} false
if {![file exists $::congestion_picture]} {
  error "congestion_map: no picture written"
}
