# Detailed route

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/5_2_global_route.odb -sources {backend routed_end} -clock_tree_built

# Route on the global route's layers. In r10, from a global route with 1,252 overflow, each
# round took 40 to 50 minutes at 8 threads; from r12 on the global route has none, so the rounds
# after the first should have few markers to work on. Stop after rounds 0 to 7 all the same, so
# that a route that does not converge still ends with a database for the ECO stage and sign-off.
detailed_route -droute_end_iter 7 -save_guide_updates -verbose 1 \
  -output_drc $build_dir/reports/detail_route_drc.rpt
write_stage_db $build_dir/5_3_detail_route.odb
set violations [detailed_route_num_drvs]
puts "router violations after detailed route: $violations"
set file [open $build_dir/reports/detail_route_violations.txt w]
puts $file "router violations: $violations"
close $file

# Antennas. The technology LEF of ASAP7 has no antenna rules, so the check has nothing to judge.
check_antennas -report_file $build_dir/reports/detail_route_antennas.txt

finish_routed_stage $block 5_3_detail_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build_dir/reports/detail_route_timing.txt
report_checks -path_delay min -group_path_count 5 -scenes [sta::find_scene fast] -format full_clock_expanded >> $build_dir/reports/detail_route_timing.txt
