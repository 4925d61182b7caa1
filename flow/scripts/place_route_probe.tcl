# Global route of the placed database before the clock tree, to judge a floorplan: overflow
# by layer, the congestion report and a picture of the congestion map
# PROBE_STAGE names another stage's database (4_cts for the tree).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${stage}_route_probe_congestion.rpt
report_wire_length -net * -global_route -summary

set view {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.5 $::env(REPORTS_DIR)/${stage}_route_probe.png
}
gui::show $view false
