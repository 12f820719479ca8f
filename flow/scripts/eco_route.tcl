# Timing ECO on the routed design, second part: route the repaired design (eco.tcl) and finish it

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/5_4_1_eco_repair.odb -sources {backend routed_end swaps} -clock_tree_built \
  -routing_layers {-signal M2-M7 -clock M6-M7}

# Pins that an earlier attempt found without an access point (DRT-1231, listed by the stage's
# recipe from its log, after those of flow/eco_no_access.txt): their nets were not rerouted by the
# ECO, and the router reaches such a pin again once the net's wire is gone, as for r13's ECO (a
# flop's scan enable beside new hold buffers). Lines that begin with # are comments.
set no_access $build_dir/reports/eco_no_access.txt
if {[file exists $no_access]} {
  set file [open $no_access]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  foreach pin_name $pins {
    set pin_name [string trim $pin_name]
    if {$pin_name eq "" || [string index $pin_name 0] eq "#"} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "unparsed pin in $no_access: $pin_name"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      error "pin $pin_name from $no_access is not in the design"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "wire of [$net getName] removed for pin $pin_name"
    }
  }
}

# The rounds also work on the markers that the detailed route stage left. The first two rounds
# route the whole design again (20 and 18 minutes in r23); the later ones work only around markers
# and took under a minute each, so the ECO allows up to 21 rounds: r23 stopped after five with
# 622/69/33/4/4 markers (M4 spacing at reorder RAM 3's pin, two rechecks on one net), which
# the later rounds, with their larger tiles, get to work on.
# An ECO of threshold swaps alone changed no net (eco.tcl), and the route is left as it is.
set file [open $build_dir/reports/eco_rerouted_nets.txt]
set rerouted [string trim [read $file]]
close $file
if {![string is integer -strict $rerouted]} {
  error "unparsed count of nets to reroute: $rerouted"
}
set file [open $build_dir/reports/eco_violations.txt w]
if {$rerouted > 0} {
  detailed_route -droute_end_iter 20 -save_guide_updates -verbose 1 \
    -output_drc $build_dir/reports/eco_drc.rpt
  puts $file "router violations: [detailed_route_num_drvs]"
} else {
  puts "no net to reroute: the detailed route stage's wires stand"
  set stage_file [open $build_dir/reports/detail_route_violations.txt]
  puts $file "not rerouted; the detailed route stage's [string trim [read $stage_file]]"
  close $stage_file
}
close $file

finish_routed_stage $block 5_4_eco

# Swap flavours for hold on the route's own extraction, up to the ECO's hold target of 8 ps and with
# its guard band. The route also moves wires beside the nets that it routes again: r22's sign-off
# missed hold at FF by 2.8 ps on a shift path (u_loader read_valid[1] to c0[26]/SI) that met before
# its route. The flavours share their layout, so the wires and the extraction stand.
guard_input_hold $block 15
set hold_margin 8
if {[worst fast min] < $hold_margin || [worst slow min] < $hold_margin} {
  set hold_swaps [swap_rounds $block hold $hold_margin 10 4]
  puts "threshold swaps after the route: $hold_swaps for hold"
  report_stage eco_route_swaps
  write_stage_db $build_dir/5_4_eco.odb
}
set original_cells [dict create]
set file [open $build_dir/reports/eco_original_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set original_cells $name 1
}
close $file
check_protected_nets $block $original_cells $build_dir/reports/eco_protected_nets.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build_dir/reports/eco_timing.txt
report_checks -path_delay min -group_path_count 5 -scenes [sta::find_scene fast] -format full_clock_expanded >> $build_dir/reports/eco_timing.txt
