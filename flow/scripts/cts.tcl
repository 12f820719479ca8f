# Clock tree

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/4_2_detail_place.odb -sources {backend} -constraints implementation -dont_use \
  -routing_layers {-signal M2-M7 -clock M4-M7}

# The platform's clock wire is 51 ohm/um; a tree on M5 sees 19
set_wire_rc -clock -layer M5

set clock_buffer BUFx12f_ASAP7_75t_L

# The SRAMs capture their inputs this long before the registers around them, at the slow corner.
# At the fast corner that is about 65 ps, what the SRAMs' 50 ps input hold needs beside the
# uncertainty and the derates, and it adds to the read path's slack.
set memory_clock_lead 130.0
set memory_tap_reach 100.0

set hold_margin 10

set original_cells [instance_names $block]

# Take the SRAM clock pins off the tree, so that the tree builder balances only the registers
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $memory_pins]"

# The table's clock gate drives the switched region's whole tree from the always-on area. As the
# ICGx1 that the RTL names, its output had 593 ps of slew and 240 ps of delay at SS (r12), and the
# always-on branch took 25 delay buffers to match it. Give it the x4 cell of the same function.
set table_gate [$block findInst u_table_clock_gate/u_cell]
if {$table_gate eq "NULL"} {
  error "the table's clock gate u_table_clock_gate/u_cell is missing"
}
$table_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
puts "table clock gate: [[$table_gate getMaster] getName]"

# Build the trees of core_clk, its gated branches, and tck. The tree builder moves clock gates to
# the middle of their registers, which would take the table's always-on gate into the switched
# region: hold the gates in place while it runs.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remember_cells $block
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach entry $clock_gates {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
    incr moved
  }
}
puts "cells that the tree builder moved: $moved"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, at the slow corner, in ps
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Tap points of the gated branch of the table: its root and the outputs of the tree's buffers
# below it, each with its driver and the driver's output pin
proc table_taps {block} {
  set taps [dict create]
  set queue [list [$block findNet table_clk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $taps [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        dict set taps [$net getName] [list $net $inst "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      if {[dict exists $::known_cells [$inst getName]] || ![is_buffer [$inst getMaster]]
        || [string match memory_clock_buffer_* [$inst getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $taps
}

# Mean late clock arrival of the registers under each wrapper's parent
proc register_arrivals {prefixes} {
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [[$iterm getInst] getName]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict lappend sums $prefix [late_arrival $pin]
      }
    }
  }
  set means [dict create]
  dict for {prefix arrivals} $sums {
    dict set means $prefix [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Feed each SRAM's clock buffer from the tap that brings the SRAM nearest to its target, the lead
# before its registers, with the buffer beside the tap's driver. The buffer and its wire to the SRAM
# add a delay that depends on the load and the distance: each round measures it, moves the SRAMs
# that missed their target by more than the tolerance, and the best tap seen is kept.
proc choose_memory_taps {block memories lead reach} {
  set taps [table_taps $block]
  set prefixes {}
  dict for {buffer entry} $memories {
    lappend prefixes [lindex $entry 0]
  }
  set added_delay [dict create]
  set best_seen [dict create]
  set distance_delay 0.15
  set tolerance 15.0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {name tap} $taps {
      dict set arrivals $name [late_arrival [get_pins [lindex $tap 2]]]
    }
    set means [register_arrivals $prefixes]
    set changes 0
    dict for {buffer_name entry} $memories {
      lassign $entry prefix memory_net name x y
      set buffer [$block findInst $buffer_name]
      set target [expr {[dict get $means $prefix] - $lead}]
      set input_net [[$buffer findITerm A] getNet]
      if {$input_net ne "NULL"} {
        set tap_name [$input_net getName]
        lassign [center_of [lindex [dict get $taps $tap_name] 1]] tx ty
        set measured [late_arrival [lindex [get_pins -of_objects [get_nets $memory_net] -filter "direction == input"] 0]]
        set error [expr {abs($measured - $target)}]
        if {![dict exists $best_seen $buffer_name] || $error < [lindex [dict get $best_seen $buffer_name] 0]} {
          dict set best_seen $buffer_name [list $error $tap_name]
        }
        dict set added_delay $buffer_name [expr {$measured - [dict get $arrivals $tap_name] - $distance_delay * (abs($tx - $x) + abs($ty - $y))}]
        puts [format "round %d %-24s target %6.1f ps, at %6.1f ps from %s" $round $buffer_name $target $measured $tap_name]
        if {$error <= $tolerance || $round == 3} {
          continue
        }
      }
      set delay [expr {[dict exists $added_delay $buffer_name] ? [dict get $added_delay $buffer_name] : 25.0}]
      set best ""
      dict for {tap_name tap} $taps {
        lassign [center_of [lindex $tap 1]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance > $reach} {
          continue
        }
        set cost [expr {abs([dict get $arrivals $tap_name] + $delay + $distance_delay * $distance - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $tap_name]
        }
      }
      if {$best eq ""} {
        set best [list 0 table_clk]
      }
      if {$input_net eq "NULL" || [$input_net getName] ne [lindex $best 1]} {
        connect_memory_buffer $buffer [dict get $taps [lindex $best 1]]
        incr changes
      }
    }
    puts "round $round: $changes SRAM clock buffers moved to another tap"
    if {$changes == 0} {
      break
    }
  }
  dict for {buffer_name seen} $best_seen {
    set buffer [$block findInst $buffer_name]
    if {[[[$buffer findITerm A] getNet] getName] ne [lindex $seen 1]} {
      connect_memory_buffer $buffer [dict get $taps [lindex $seen 1]]
    }
  }
}

# Connect an SRAM clock buffer to a tap and put it beside the tap's driver
proc connect_memory_buffer {buffer tap} {
  lassign $tap net driver
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation {*}[$driver getLocation]
}

# Put a clock buffer of its own at each SRAM's clock pins
set library_buffer [[ord::get_db] findMaster $clock_buffer]
set pins_of [dict create]
foreach entry $memory_pins {
  lassign $entry iterm net_name
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set memories [dict create]
set memory_index 0
dict for {name iterms} $pins_of {
  set px 0.0
  set py 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set px [expr {$px + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set py [expr {$py + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  set buffer [odb::dbInst_create $block $library_buffer "memory_clock_buffer_$memory_index"]
  set buffer_box [$buffer getBBox]
  $buffer setLocation [expr {round($px - [$buffer_box getDX] / 2.0)}] [expr {round($py - [$buffer_box getDY] / 2.0)}]
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block "memory_clock_$memory_index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $iterms {
    $iterm connect $memory_net
  }
  dict set memories [$buffer getName] [list "[file dirname [file dirname $name]]/" [$memory_net getName] $name \
    [expr {$px / $dbu}] [expr {$py / $dbu}]]
  incr memory_index
}
choose_memory_taps $block $memories $memory_clock_lead $memory_tap_reach
assign_added_cells $block
move_into_domains $block
legalize $block 5_1_cts
estimate_parasitics -placement

# Feed the left pocket's leaves from the clock's trunk (backend.tcl). The chain's buffers stand
# beside the trunk's buffer until the legalization after the repairs.
feed_pocket_leaves $block left [[ord::get_db] findMaster $clock_buffer] 10

# Report the SRAMs' clock arrival against their registers at both corners
set file [open $build_dir/reports/cts_memory_clocks.txt w]
puts $file [format "%-58s %-34s %9s %9s %9s %9s" SRAM tap late_sram late_regs early_sram early_regs]
dict for {buffer_name entry} $memories {
  lassign $entry prefix memory_net name
  set sram_pin [lindex [get_pins -of_objects [get_nets $memory_net] -filter "direction == input"] 0]
  set late {}
  set early {}
  foreach register [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $register]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]
      && [string equal -length [string length $prefix] $prefix [[$iterm getInst] getName]]} {
      lappend late [get_property $register arrival_max_rise]
      lappend early [get_property $register arrival_min_rise]
    }
  }
  set tap_name [[[[$block findInst $buffer_name] findITerm A] getNet] getName]
  set line [format "%-58s %-34s %9.1f %9.1f %9.1f %9.1f" $name $tap_name [late_arrival $sram_pin] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [get_property $sram_pin arrival_min_rise] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  puts $line
  puts $file $line
}
close $file
report_stage cts_tree

# Port budgets follow the tree
set ::clock_tree_built 1
read_implementation_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Repair slew, capacitance and fanout, then setup, then hold with a margin, at both corners
remember_cells $block
# Registers far from their leaf to a nearer leaf of the same tree, delay ahead of the leaves of
# port registers clocked too early, late port registers to an earlier leaf, and the hold guard band on the registers that inputs reach
# (backend.tcl); the ECO stage does the same on the routed design
reattach_far_clock_sinks $block 40
delay_early_port_clocks $block 40 40
estimate_parasitics -placement
advance_late_port_clocks $block 35 40
estimate_parasitics -placement
guard_input_hold $block 15
report_stage cts_port_clocks
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
assign_added_cells $block
move_into_domains $block
legalize $block 5_1_cts
check_placement -verbose
connect_supplies $block
write_stage_db $build_dir/5_1_cts.odb

# Report
estimate_parasitics -placement
report_design_area
report_stage cts
check_protected_nets $block $original_cells $build_dir/reports/cts_protected_nets.txt
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} > $build_dir/reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -scenes [sta::find_scene fast] -format full_clock_expanded >> $build_dir/reports/cts_timing.txt

