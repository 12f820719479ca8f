# Global route

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/5_2_1_first_route.odb -sources {backend} -clock_tree_built -dont_use

# Read the constraints on the first route's parasitics, so that the port budgets count from the
# register nearest the mean as sign-off finds it: read with none, they counted from a register
# 20 to 25 ps after the mean
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
read_implementation_constraints

# Hold margin for what the detailed route and sign-off's extraction take away: r18 met hold at
# this stage with 10 ps (+2.9 ps at FF after the second route) and sign-off read -8.5 ps at FF on
# three scan shift paths (the loader's matrix0 into a replay queue's scan input)
set hold_margin 15

set original_cells [instance_names $block]

source [file join [file dirname [info script]] route_settings.tcl]

# Repair slew, capacitance and fanout, then setup, then hold with a margin, at both corners, on
# the first route's guides, which run longer than placement assumed. Changed nets take placement
# estimates until the second route below.
estimate_parasitics -global_routing
# Hold guard band on the registers that inputs reach (backend.tcl)
guard_input_hold $block 15
report_stage global_route_before_repair
remember_cells $block
# Margins for what the detailed route adds to the estimates: r13's sign-off, on its extracted
# parasitics, found 1,836 pins over the 320 ps slew limit at SS and setup at -136.2 ps, where this
# stage had met slew and reached -68.5 ps (worst paths: gates of 1x drive on 15 to 20 fF of wire).
# With a setup margin of 30 ps, r18 reached +30 ps here, -6.0 ps after the second route, -17.2 ps
# on the detailed route's extraction and -23.0 ps at sign-off (m_axis_tready into the egress
# registers, through a 117 ps wire buffer among them): the margin is now 45 ps.
repair_design -slew_margin 20 -cap_margin 10
report_stage global_route_design_repair
repair_timing -setup -setup_margin 45 -verbose
# Legalize the new buffers into their domains before hold repair, whose own legalization of the
# inserted cells otherwise stops on them (DPL-0036 on 124 of repair_design's buffers in r12,
# after 126 hold buffers)
assign_added_cells $block
move_into_domains $block
legalize $block 5_2_global_route
# Bound hold repair. Two reorder RAMs' clock nets detour through their congested pin channel and
# arrive about 400 ps late at FF (r10), which buffering their data inputs makes up only slowly:
# 2% of the instances took 28 minutes and ended at -218 ps. Since the RAMs' clocks come from an
# earlier tap (r13 on), r18's repair met hold with 940 buffers at a 10 ps margin, about 1% of the
# cells, so the larger margin gets a bound of 2%. Reaching the bound is an error (RSZ-0060) that
# leaves the buffers in place, so the stage reports it and goes on.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose} message]} {
  puts "hold repair stopped: $message"
}
assign_added_cells $block
move_into_domains $block
legalize $block 5_2_global_route
check_placement -verbose
connect_supplies $block

# Route again, every net, on the repaired and legalized design
route_globally $replay_nets $build_dir/reports/global_route.txt

# Repair slew once more on the second route's guides, and route the changed nets again. The repair
# above works on the first route's guides, ahead of the setup and hold buffers and of the second
# route: r19 left this stage with pins over the limit that its detailed route's extraction and
# sign-off confirmed, reorder RAM 2's inverter _463_ (324 ps here, 341 ps at sign-off) and set
# bank 6's _400_ (318 ps, 320.4 ps).
estimate_parasitics -global_routing
set slew_misses [sta::max_slew_violation_count]
puts "slew misses on the second route: $slew_misses"
if {$slew_misses > 0} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  assign_added_cells $block
  move_into_domains $block
  legalize $block 5_2_global_route
  check_placement -verbose
  connect_supplies $block
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "slew misses after the repair: [sta::max_slew_violation_count]"
}
write_stage_db $build_dir/5_2_global_route.odb

# Guide length of the request and grant nets by layer, in microns
set by_layer [dict create]
foreach net $replay_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set by_layer $layer [expr {([dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0) + $length}]
  }
}
set file [open $build_dir/reports/global_route_replay_nets.txt w]
puts $file "request and grant nets on the arbiters: [llength $replay_nets]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[dict exists $by_layer $layer]} {
    puts $file [format "%-3s guide length %9.1f um" $layer [dict get $by_layer $layer]]
  }
}
foreach net $replay_nets {
  puts $file [$net getName]
}
close $file

# Demand over capacity of M2 to M7 in one gcell, taken together, and whether any layer overflows
proc gcell_usage {grid layers x y} {
  set capacity 0
  set usage 0
  set overflow 0
  foreach layer $layers {
    set layer_capacity [$grid getCapacity $layer $x $y]
    set layer_usage [$grid getUsage $layer $x $y]
    set capacity [expr {$capacity + $layer_capacity}]
    set usage [expr {$usage + $layer_usage}]
    if {$layer_usage > $layer_capacity} {
      set overflow 1
    }
  }
  return [list [expr {$capacity > 0 ? double($usage) / $capacity : 1.0}] $overflow]
}

# Usage map as text, each character a square of gcells: demand over capacity in tenths (0 to 9),
# X where a layer overflows. Blockages and straps count as demand, so the notch reads 9.
proc write_usage_map {block file_name box step} {
  global tech dbu
  lassign $box bx1 by1 bx2 by2
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
  set file [open $file_name w]
  puts $file [format "usage of M2 to M7 from (%.1f, %.1f) to (%.1f, %.1f) um, %d gcells a character; 0-9 tenths of capacity, X overflow" \
    $bx1 $by1 $bx2 $by2 $step]
  for {set j [expr {[llength $ys] - 1}]} {$j >= 0} {incr j -$step} {
    set y [expr {[lindex $ys $j] / double($dbu)}]
    if {$y < $by1 || $y >= $by2} {
      continue
    }
    set line [format "%6.1f " $y]
    for {set i 0} {$i < [llength $xs]} {incr i $step} {
      set x [expr {[lindex $xs $i] / double($dbu)}]
      if {$x < $bx1 || $x >= $bx2} {
        continue
      }
      set worst 0.0
      set overflow 0
      for {set dx 0} {$dx < $step && $i + $dx < [llength $xs]} {incr dx} {
        for {set dy 0} {$dy < $step && $j - $dy >= 0} {incr dy} {
          lassign [gcell_usage $grid $layers [expr {$i + $dx}] [expr {$j - $dy}]] ratio flag
          set worst [expr {max($worst, $ratio)}]
          set overflow [expr {$overflow || $flag}]
        }
      }
      append line [expr {$overflow ? "X" : min(9, int($worst * 10))}]
    }
    puts $file $line
  }
  close $file
}

# The same as a picture, one pixel a gcell: green to red with the usage, white where a layer overflows
proc write_usage_picture {block file_name} {
  global tech
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
  set file [open $file_name w]
  puts $file "P3\n$columns $rows\n255"
  for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set pixels {}
    for {set x 0} {$x < $columns} {incr x} {
      lassign [gcell_usage $grid $layers $x $y] ratio overflow
      if {$overflow} {
        lappend pixels 255 255 255
      } else {
        set level [expr {min(1.0, $ratio)}]
        lappend pixels [expr {int(255 * $level)}] [expr {int(255 * (1.0 - $level))}] 0
      }
    }
    puts $file $pixels
  }
  close $file
}

set die [$block getDieArea]
write_usage_map $block $build_dir/reports/global_route_usage_die.txt \
  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] 4
write_usage_picture $block $build_dir/reports/global_route_usage.ppm

# The crossbar: replay queues and arbiters between the two rows of banks
set crossbar {}
foreach inst [$block getInsts] {
  if {[regexp {^u_table/g_replay|^u_table/g_bank.*u_bank_arbiter/} [$inst getName]]} {
    set box [$inst getBBox]
    if {$crossbar eq ""} {
      set crossbar [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $crossbar x1 y1 x2 y2
    set crossbar [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
write_usage_map $block $build_dir/reports/global_route_usage_crossbar.txt \
  [lmap value $crossbar {expr {$value / double($dbu)}}] 1

# Report
estimate_parasitics -global_routing
report_stage global_route
check_protected_nets $block $original_cells $build_dir/reports/global_route_protected_nets.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build_dir/reports/global_route_timing.txt

