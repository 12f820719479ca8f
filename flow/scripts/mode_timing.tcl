# Timing of one mode at the slow corner

source [file join [file dirname [info script]] stage.tcl]
set mode $::env(TIMING_MODE)
set database [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : "$build_dir/4_2_detail_place.odb"}]
open_stage $database -constraints $project_dir/constraints/$mode.sdc
estimate_parasitics -placement

# Summary and the worst paths
set report $build_dir/reports/timing_$mode.txt
puts "mode $mode on $database"
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set line [format "%-7s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
puts $line
set summary [open $build_dir/reports/timing_summary.txt a]
puts $summary "$line ([file tail $database])"
close $summary
