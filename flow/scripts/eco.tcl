# Timing ECO on the routed design, first part: repair. The second part (eco_route.tcl) routes it.

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/5_3_detail_route.odb -sources {backend routed_end swaps} -clock_tree_built \
  -dont_use -routing_layers {-signal M2-M7 -clock M6-M7}

# Hold target of the swaps and of the cell-adding repair. A top's flat timing reads hold inside a
# block 4 to 6 ps worse than the block alone, so sign-off must leave 6 ps at every corner. r25's
# swaps ended at 2.7 ps at SS, which sign-off read the same, and 3.1 ps at FF, which it read as
# 4.3 ps, with the SS paths never swapped (the swaps looked at FF alone). 8 ps over this extraction
# leaves 2 ps for its difference from sign-off. With 15 ps every endpoint within 15 ps of hold at FF
# took buffers, and each net that they touched went to the route that followed (r19).
set hold_margin 8

set original_cells [instance_names $block]

# Start from the routed design's extracted timing, with the constraints read on it (routed_end.tcl)
read_constraints_on_extraction $build_dir/5_3_detail_route.spef
report_stage eco_start
# Hold guard band on the registers that capture from inputs (see backend.tcl)
guard_input_hold $block 15
report_stage eco_guarded

# Threshold swaps first. The flavours L, R and SL of a cell share their layout, so a swap needs
# no placement and no new wire, where any added cell costs a detailed route of the whole design
# (r13e, t21). On r18's routed database (trial t23, whose margins were 0 ps in effect, see
# failing_paths) 77 swaps took setup from -17.2 to +2.5 ps, and 31 took hold at FF, with the
# guard band above, from -17.4 to -8.6 ps, in seconds. Setup takes a margin of 10 ps, since
# sign-off read r18's setup 5.8 ps worse than this extraction, and hold the target above.
set setup_swaps [swap_rounds $block setup 10 0 6]
set hold_swaps [swap_rounds $block hold $hold_margin 10 4]
puts "threshold swaps: $setup_swaps for setup, $hold_swaps for hold"
report_stage eco_swaps

# Port registers' clock arrival against the mean at the slow corner: the widest offset, in ps
proc port_clock_spread {block} {
  set offsets [clock_offsets]
  set spread 0.0
  foreach name [dict keys [port_registers $block]] {
    if {[dict exists $offsets $name]} {
      set spread [expr {max($spread, abs([dict get $offsets $name]))}]
    }
  }
  return $spread
}

# Count the pins over the slew limit less a margin in percent. Sign-off reads the fast corner in a
# session of its own, and there r20's slews came out up to 10% above this session's fast scene
# (u_compactor _579_/A1 343.0 against 312.2 ps) and 3.5 to 5% above its slow scene, which equals
# sign-off's slow corner: 15 scan enables at 320.7 to 327.9 ps at FF read 305 to 312 ps here. The
# limit is Liberty's 320 ps. A design limit set for the count is then raised out of reach, not set
# back to 320 ps, since on the design it would bind the ports too, which have no limit of their own.
set slew_limit 320
set slew_margin 10
proc slew_violators {limit} {
  global build_dir
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $build_dir/reports/eco_slew_scan.txt
  set_max_transition 1e6 [current_design]
  set pins [dict create]
  set file [open $build_dir/reports/eco_slew_scan.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    }
  }
  close $file
  return $pins
}
proc slew_misses_within {limit margin} {
  return [dict size [slew_violators [expr {$limit * (100 - $margin) / 100.0}]]]
}

# Cells are added, and the design routed again, where the swaps leave a setup or hold miss on
# this extraction, a pin within 10% of its slew limit at either corner, or a port register more
# than 45 ps from the mean, and only when ECO_CELLS is 1 (flow/backend.mk): the route that follows
# costs about as much as the detailed route stage
set spread [port_clock_spread $block]
set slew_misses [sta::max_slew_violation_count]
set slew_near [slew_misses_within $slew_limit $slew_margin]
set hold_short [expr {[worst fast min] < $hold_margin || [worst slow min] < $hold_margin}]
set misses [expr {[worst slow max] < 0 || $hold_short || $slew_near > 0 || $spread > 45}]
set add_cells [expr {$misses && [info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) eq "1"}]
if {$slew_misses > 0} {
  report_check_types -max_slew -violators > $build_dir/reports/eco_slew_misses.txt
}
puts [format "after the swaps: setup %.1f ps, hold %.1f ps at FF and %.1f ps at SS, %d slew misses (%d within %d%%), port clocks within %.1f ps of the mean: %s" \
  [worst slow max] [worst fast min] [worst slow min] $slew_misses $slew_near $slew_margin $spread \
  [expr {!$misses ? "no cell to add" : $add_cells ? "cells to add" : "misses left, cells not added (ECO_CELLS is not 1)"}]]

# Legalize only the added and resized cells, in their domains' rows: the others stay locked
proc legalize_changes {block masters} {
  assign_added_cells $block
  move_into_domains $block
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    puts "legalization failed within the default reach: $message"
    detailed_placement -max_displacement {60 40}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Repair slew where repair_design cannot see it. Without estimated parasitics (EST-0027) the
# resizer takes nets as wire-free, so on r20's extraction it left 88 of 126 pins within 10% of the
# limit, on long nets from strong drivers (the scan enable's buffers in the set banks, fanout 78 to
# 84) and on weak drivers of long wires. Each net with a pin over the target, in ps, on this
# session's extraction gets a stronger driver of the same kind where the driver's own slew is over
# 70% of the target, and else, with four loads or more, a buffer at the middle of the farther half
# of its loads, which takes them over. Three rounds, each timed again; a new net has no extraction
# and is timed without wires, so the target keeps the margin.
proc stronger_master {master} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base drive fast flavour]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" [$other getName] -> other_drive]
          && $other_drive > $drive && ($best eq "NULL" || $other_drive < $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

proc repair_slew_on_extraction {block target} {
  global dbu
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set over [slew_violators $target]
    set nets [dict create]
    dict for {pin slew} $over {
      set sta_net [get_nets -of_objects [get_pins $pin]]
      dict set nets [get_full_name $sta_net] $sta_net
    }
    set upsized 0
    set split 0
    foreach sta_net [dict values $nets] {
      set driver NULL
      set loads {}
      foreach sta_pin [get_pins -of_objects $sta_net] {
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {$iterm eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          set driver_slew [get_property $sta_pin slew_max]
        } elseif {[$iterm isInputSignal]} {
          lappend loads [list $iterm $sta_pin]
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      set stronger [expr {[[$driver_inst getMaster] isBlock] ? "NULL" : [stronger_master [$driver_inst getMaster]]}]
      if {$stronger ne "NULL" && ($driver_slew > 0.7 * $target || [llength $loads] < 4)} {
        $driver_inst swapMaster $stronger
        incr upsized
        continue
      }
      if {[llength $loads] < 4} {
        continue
      }

      # Farther half of the loads from the driver behind a new buffer at their middle
      lassign [$driver_inst getLocation] driver_x driver_y
      set ranked {}
      foreach load $loads {
        lassign $load iterm sta_pin
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $sta_pin $x $y]
      }
      set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
      set sum_x 0.0
      set sum_y 0.0
      set load_pins {}
      foreach entry $far {
        lassign $entry distance sta_pin x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend load_pins $sta_pin
      }
      set buffer [expr {[llength $far] <= 8 ? "BUFx4f" : [llength $far] <= 24 ? "BUFx8" : "BUFx12f"}]_ASAP7_75t_R
      incr count
      insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -net $sta_net -load_pins $load_pins \
        -location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]] \
        -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
      incr split
    }
    puts [format "slew round %d: %d pins over %.0f ps on %d nets, %d drivers made stronger, %d nets split" \
      $round [dict size $over] $target [dict size $nets] $upsized $split]
    if {$upsized + $split == 0} {
      break
    }
  }
}

set touched [dict create]
if {$add_cells} {
  # Repair slew, capacitance and fanout, then setup, then hold with a margin, at both corners, on
  # the extracted parasitics. Estimating global-route parasitics here would replace the extracted
  # ones and make the resizer reroute each net as it changes it, which stalled repair after global
  # route for 40 minutes.
  remove_fillers
  global_route -start_incremental
  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  remember_cells $block

  # Clock tree: registers far from their leaf to a nearer leaf, and delay ahead of the leaves of
  # port registers clocked too early (see backend.tcl); nets whose pins change without a new or
  # moved cell are listed in ::eco_nets for rerouting
  set ::eco_nets {}
  reattach_far_clock_sinks $block 40
  delay_early_port_clocks $block 40 40
  advance_late_port_clocks $block 35 40
  report_stage eco_clocks


  # Each repair runs only for its own kind of miss, so that a few slew misses do not bring a hold
  # repair at its margin, whose buffers would touch hundreds of nets for the route that follows
  # Repair slew on the extraction first, and only then by repair_design for capacitance and fanout:
  # in r22 repair_design went first and rebuffered the bypass compactor's net of 69 loads, whose
  # new nets it then timed without wires, so the repair on the extraction saw them as met and the
  # detailed route left five of its loads at 324 to 326 ps
  repair_slew_on_extraction $block [expr {$slew_limit * (100 - $slew_margin) / 100.0}]
  puts "after the slew repair: [sta::max_slew_violation_count] slew misses, [slew_misses_within $slew_limit $slew_margin] within $slew_margin%"
  repair_design -slew_margin $slew_margin
  puts "after repair_design: [sta::max_slew_violation_count] slew misses, [slew_misses_within $slew_limit $slew_margin] within $slew_margin%"
  if {[worst slow max] < 0} {
    repair_timing -setup -verbose
  }
  # Legalize before hold repair, whose own legalization stops on cells outside their domain's rows
  # (DPL-0036 in r12's global route stage)
  set changed [legalize_changes $block $masters]
  # Bound hold repair at 2% of the cells, twice the global route stage's bound; reaching the bound
  # (RSZ-0060) leaves the buffers in place
  set hold_repaired [expr {[worst fast min] < $hold_margin || [worst slow min] < $hold_margin}]
  set legal_masters [dict create]
  foreach inst [$block getInsts] {
    dict set legal_masters [$inst getName] [[$inst getMaster] getName]
  }
  if {$hold_repaired} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose} message]} {
      puts "hold repair stopped: $message"
    }
  }
  # Legalize again only the hold buffers, after a hold repair: on r20 a second legalization of the
  # two slew buffers that the first had placed, with nothing new to place, ran in OpenDP's annealing
  # of the region's group for over 20 minutes without an end (runs/r20_eco_cells_stall.txt). The
  # cells as they stood before the hold repair tell the buffers apart; taken after it (up to r26's
  # first ECO) they left both of r26's hold buffers off the site grid (DPL-0006).
  if {$hold_repaired} {
    set changed [dict merge $changed [legalize_changes $block $legal_masters]]
  }
  check_placement -verbose
  puts "cells added or resized by the ECO: [dict size $changed]"

  # Reroute every net on a pin that changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [$inst getLocation] eq [dict get $locations $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $::eco_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to reroute: [dict size $touched]"
  global_route -end_incremental
}

# Save the repaired design with its new guides for the routing part, which runs in sessions of its
# own: its detailed route can stop on a pin without an access point (DRT-1231), and a fresh session
# then starts again from here. The cells from before the ECO go along for the protected-net check.
set file [open $build_dir/reports/eco_original_cells.txt w]
puts $file [join [dict keys $original_cells] "\n"]
close $file
set file [open $build_dir/reports/eco_rerouted_nets.txt w]
puts $file [dict size $touched]
close $file
write_stage_db $build_dir/5_4_1_eco_repair.odb
report_stage eco_repair
