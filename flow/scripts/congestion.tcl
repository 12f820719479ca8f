# Global route of the placed design for its congestion

source [file join [file dirname [info script]] stage.tcl]
set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$build_dir/4_2_detail_place.odb"}]
open_stage $database -constraints implementation -routing_layers {-signal M2-M7 -clock M4-M7}
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and keep going past overflow, to see where it lies
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns

# Write the macro outlines for the congestion picture, which is drawn from the report's markers:
# the GUI's congestion heat map stays empty in a session without the GUI
set boxes [open $build_dir/reports/macro_boxes.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $boxes [format "%.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
  }
}
close $boxes
