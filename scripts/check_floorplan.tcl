# Floorplan targets check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$project_dir/build/flow/4_1_global_place.odb"}]
puts "checking $database against the floorplan targets"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Read the misses listed in signoff/pending under keys floorplan_NAME
set listed [dict create]
set pending_file $project_dir/signoff/pending
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> name reason]} {
      dict set listed $name $reason
    }
  }
  close $handle
}

# Print one check's result. A listed miss is printed and not counted; a listed check that
# passes fails, so that its row is removed.
proc verdict {name ok detail} {
  global failures listed
  if {[dict exists $listed $name]} {
    if {$ok} {
      puts [format "%-4s %-22s %s (listed in signoff/pending but passing: remove the row)" FAIL $name $detail]
      incr failures
    } else {
      puts [format "%-4s %-22s %s (listed in signoff/pending)" MISS $name $detail]
    }
    dict unset listed $name
    return
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Area of a box in square microns
proc box_area {x1 y1 x2 y2} {
  return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

# Outline and notch
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set notch ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] xMax] == [$die xMax] && [[$blockage getBBox] yMax] == [$die yMax]} {
    set notch [$blockage getBBox]
  }
}
verdict outline [expr {abs($width / $height - 1.6) <= 0.1}] [format "%.2f x %.2f um, %.2f:1" $width $height [expr {$width / $height}]]
if {$notch eq ""} {
  verdict notch 0 "no placement blockage in the upper right corner"
  exit 1
}
set notch_x [expr {[$notch xMin] / $dbu}]
set notch_y [expr {[$notch yMin] / $dbu}]
set notch_width [expr {[$notch getDX] / $dbu / $width}]
set notch_height [expr {[$notch getDY] / $dbu / $height}]
verdict notch [expr {abs($notch_width - 1.0 / 3) <= 0.02 && abs($notch_height - 0.4) <= 0.02}] \
  [format "%.3f of the width, %.3f of the height" $notch_width $notch_height]

# Routing blockage over the notch, up to 0.1 um from its edges, on every routing layer, and no row inside it
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$notch xMin] + 0.1 * $dbu && [$box yMin] <= [$notch yMin] + 0.1 * $dbu
      && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set unblocked [lmap layer $routing_layers {expr {$layer in $blocked ? [continue] : $layer}}]
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
    incr rows_in_notch
  }
}
verdict notch_keepout [expr {[llength $unblocked] == 0 && $rows_in_notch == 0}] \
  "unblocked layers: [expr {[llength $unblocked] ? $unblocked : "none"}], rows inside: $rows_in_notch"

# Utilization of the L-shaped core by cells, taps and macros
set core_area [expr {[box_area [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  - [box_area $notch_x $notch_y [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER} && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# Judge the final database within half a point of the plan, and an earlier one only for overfilling,
# since the clock tree and repair add cells after placement
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : ""}]
if {$stage ni {"" global_place}} {
  error "unknown FLOORPLAN_STAGE $stage (global_place or unset)"
}
set detail [format "%.1f%% of the L's %.0f um2 (cells and taps %.0f, macros %.0f" $utilization $core_area $cell_area $macro_area]
if {$stage eq ""} {
  verdict utilization [expr {abs($utilization - 54.0) <= 0.5}] "$detail; plan 54% within half a point)"
} else {
  verdict utilization [expr {$utilization <= 54.5}] "$detail; at most 54.5% before the tree)"
}

# Macros: halos, orientation and facing pairs around a shared pin channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 2 * $dbu - 1} {
    lappend problems "[$inst getName] has no 2 um halo"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "[$inst getName] is [$inst getOrient]"
    continue
  }
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
        && [$other_box xMin] - [$box xMax] <= 12 * $dbu} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend problems "[$inst getName] faces no macro across a pin channel"
    continue
  }
  set channel_x1 [$box xMax]
  set channel_x2 [[$partner getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] >= $channel_x1 && [$area xMax] <= $channel_x2 && [$area yMin] <= [$box yMin] + 1 && [$area yMax] >= [$box yMax] - 1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "the channel right of [$inst getName] has no soft blockage"
  }
}
verdict macros [expr {[llength $macros] == 12 && [llength $problems] == 0}] \
  "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {; }]" : ", in facing pairs with halos and channel blockages"}]"

# Macros in the notch or standard cells on macros, halos or the notch
set intruders 0
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend halo_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
    incr intruders
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
    incr intruders
    continue
  }
  foreach halo $halo_boxes {
    lassign $halo x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      break
    }
  }
}
# Global placement leaves cells overlapping the keep-outs, which detailed placement clears; that
# stage's result is an item of its own (FLOORPLAN_STAGE=global_place, set by make floorplan-check),
# so that a row listing it leaves the check of a legalized database whole.
verdict [expr {$stage eq "global_place" ? "keepouts_global_place" : "keepouts"}] [expr {$intruders == 0}] \
  "$intruders cells inside the notch or a macro's halo"

# Pin sides: ingress on the notch's inner edges, egress on the bottom edge, TAP and power on the left edge
set tolerance [expr {0.3 * $dbu}]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $routing_layers $layer] > [lsearch -exact $routing_layers M7]} {
        lappend high_pins $name
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {[string match s_axis_* $name]} {
        set on_left_edge [expr {abs($x2 - [$notch xMin]) <= $tolerance && $y1 >= [$notch yMin]}]
        set on_bottom_edge [expr {abs($y2 - [$notch yMin]) <= $tolerance && $x1 >= [$notch xMin]}]
        set ok [expr {$on_left_edge || $on_bottom_edge}]
      } elseif {[string match m_axis_* $name]} {
        set ok [expr {$y1 <= [$die yMin] + $tolerance}]
      } elseif {[string match tap_* $name] || $name in {tck pwr_req pwr_ack}} {
        set ok [expr {$x1 <= [$die xMin] + $tolerance}]
      } else {
        set ok [expr {$x1 <= [$die xMin] + $tolerance || $y1 <= [$die yMin] + $tolerance}]
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] ports[expr {[llength $misplaced] ? ", off their edge: [lrange $misplaced 0 9]" : ""}]"

# Signals on M1 to M7: pins, the database's routing layers and the flow's settings (set_routing_layers,
# or the option -routing_layers of open_stage in flow/scripts/stage.tcl)
set max_level [$block getMaxRoutingLayer]
set settings {}
foreach script [glob $project_dir/flow/scripts/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match layers} [regexp -all -inline {(?:set_routing_layers|-routing_layers)\s+\{?-signal\s+(\S+)} $text] {
    lappend settings $layers
  }
}
set settings_ok [expr {[llength $settings] > 0 && $max_level <= 7}]
foreach layers $settings {
  if {![regexp {^M[1-7]-M[1-7]$} $layers]} {
    set settings_ok 0
  }
}
verdict routing_layers [expr {[llength $high_pins] == 0 && $settings_ok}] \
  "signal layers set to [lsort -unique $settings], top routing level in the database $max_level, [llength $high_pins] pins above M7"

# Switched domain: all of u_table fenced in its region, nothing else inside
set region [$block findRegion PD_TABLE]
set outside 0
set strangers 0
if {$region ne "NULL"} {
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    if {[$inst isPhysicalOnly] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach area $boxes {
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        set inside 1
      }
    }
    set member [expr {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]}]
    # The RTL's cells under u_table belong to the switched domain. A cell that repair adds takes
    # its name from the net that it splits, so one named under u_table may drive always-on loads
    # and rightly stand outside (r18: two rebuffer cells of reorder lane 1 in the bottom strip;
    # r26: the tree's seven delay buffers ahead of the loader's c0 clock gate, named after the clock,
    # in the always-on strip along the notch); added cells are judged by their group and place alone.
    set added [regexp {/(rebuffer|wire|load_slew|hold|split|clkbuf|clkload|delaybuf|input|output)(\d+|_\d+_\w+)$} [$inst getName]]
    if {[string match {u_table/*} [$inst getName]] && !$added && !$member} {
      incr outside
    } elseif {$member && !$inside} {
      incr outside
    } elseif {!$member && $inside} {
      incr strangers
    }
  }
}
verdict domains [expr {$region ne "NULL" && $outside == 0 && $strangers == 0}] \
  "$outside switched cells outside PD_TABLE, $strangers always-on cells inside it"

# Scan chains, once stitched: each within one domain and at most 600 flops. The walk goes from
# each scan_in port through buffers (the port's own, and hold buffers on the scan paths, up to 64
# in a row) to the next flop's SI, and on from its output.
proc next_scan_flop {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set through "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set through [$output getNet]
          }
        }
      }
    }
    set net $through
  }
  return "NULL"
}
set chains 0
set chain_problems {}
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    incr stitched
  }
}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  while {$net ne "NULL" && $length <= 10000} {
    set inst [next_scan_flop $net]
    if {$inst eq "NULL"} {
      break
    }
    incr length
    lappend domains [expr {[$inst getGroup] ne "NULL"}]
    set net "NULL"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  if {$length == 0} {
    continue
  }
  incr chains
  if {$length > 600} {
    lappend chain_problems "[$bterm getName] has $length flops"
  }
  if {[llength [lsort -unique $domains]] > 1} {
    lappend chain_problems "[$bterm getName] crosses domains"
  }
}
# Flops with SI connected but no chain found from the ports is a walk that failed, not a pass
if {$chains == 0 && $stitched > 0} {
  lappend chain_problems "$stitched flops have SI connected, but no chain was found from the scan_in ports"
}
verdict scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {$chains == 0 && $stitched == 0 ? "no chains stitched yet" : "$chains chains[expr {[llength $chain_problems] ? ": [join $chain_problems {; }]" : ""}]"}]

# Rows that name no check here are a mistake in the list; a row for another stage's item stands
dict for {name reason} $listed {
  if {$name eq "keepouts_global_place" && $stage ne "global_place"} {
    continue
  }
  puts "FAIL floorplan_$name in signoff/pending names no check"
  incr failures
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
