# Detailed placement

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/4_1_global_place.odb -constraints implementation -dont_use -routing_layers {-signal M2-M7 -clock M4-M7}

# Legalize within each domain's rows
detailed_placement
estimate_parasitics -placement
puts "before repair: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# Repair setup on the legal placement; added buffers join the domain of the net that they drive
remember_cells $block
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
assign_added_cells $block
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies $block

# Report
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build_dir/reports/detail_place_timing.txt

write_stage_db $build_dir/4_2_detail_place.odb
