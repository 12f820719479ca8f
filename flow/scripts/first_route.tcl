# First global route

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/5_1_cts.odb -sources {backend} -clock_tree_built -constraints implementation -dont_use

source [file join [file dirname [info script]] route_settings.tcl]

# Route, and save the routes for the repair, which runs in a session of its own: after a route in
# the same session the resizer reroutes each net that it changes, and repair made no visible
# progress in 40 minutes (r09, r10)
route_globally $replay_nets $build_dir/reports/global_route_first.txt
write_stage_db $build_dir/5_2_1_first_route.odb
estimate_parasitics -global_routing
report_stage first_route
