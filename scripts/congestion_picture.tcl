# Routing congestion of a global-routed database as a PNG, with the macros
# and cells beneath
# Usage: QT_QPA_PLATFORM=offscreen openroad -no_splash -gui
#   scripts/congestion_picture.tcl, with PICTURE_ODB and PICTURE_PNG set
set project [file dirname [file dirname [file normalize [info script]]]]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
read_db $::env(PICTURE_ODB)
source $project/flow/fastroute.tcl
source $project/flow/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 500 $::env(PICTURE_PNG)
exit
