# Global placement

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/3_pdn.odb -constraints implementation -dont_use -routing_layers {-signal M2-M7 -clock M4-M7}

# Remember the synthesized cells, to put the ones that the flow adds into domains later
remember_cells $block

# Drop the synthesis buffers, which repair puts back where the placement needs them
remove_buffers

# Buffer the ports; they lie in the always-on area
buffer_ports -inputs -outputs

# Give the static test inputs a port buffer and a switched-domain branch of their own.
#
# r18's sign-off found 150 slew misses at SS, 130 of them on the trees of scan_en and scan_mode
# (up to 557 ps against 320). buffer_ports skipped scan_mode, which the functional constraints held
# by case analysis up to r19 (constraints.tcl now leaves it free), and repair leaves a net that a
# port drives as it is, so the port drove eight pins across 264 um. On scan_en, repair built one tree over the always-on and the switched flops
# together; a buffer with loads in both domains joins the always-on one and moves to its strips
# and pockets, so that such buffers in the left pocket drove loads 150 um away into the region.
# Here each of the two nets gets a port buffer, and the loads in the switched domain move to a
# buffer of that domain, so that repair builds a tree for each domain apart; the switched tree is
# fed from the always-on buffer, as any input of the region is.
proc split_static_inputs {block ports} {
  set db [$block getDataBase]
  set master [$db findMaster BUFx4f_ASAP7_75t_R]
  set table_group [lindex [[$block findRegion PD_TABLE] getGroups] 0]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "split_static_inputs: $port is not connected"
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    # The port buffer, from buffer_ports or added here
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set driven [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
    } else {
      set buffer [odb::dbInst_create $block $master "${port}_port_buffer"]
      set driven [odb::dbNet_create $block "${port}_buffered"]
      move_iterms $iterms $driven
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $driven
    }
    set table_loads {}
    set other_loads 0
    foreach iterm [$driven getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getGroup] ne "NULL"} {
        lappend table_loads $iterm
      } else {
        incr other_loads
      }
    }
    if {[llength $table_loads] == 0 || $other_loads == 0} {
      puts "$port: [llength $table_loads] switched and $other_loads always-on loads, not split"
      continue
    }
    set branch [odb::dbInst_create $block $master "${port}_table_buffer"]
    set branch_net [odb::dbNet_create $block "${port}_table"]
    move_iterms $table_loads $branch_net
    [$branch findITerm A] connect $driven
    [$branch findITerm Y] connect $branch_net
    $table_group addInst $branch
    puts "$port: [llength $table_loads] switched loads on ${port}_table_buffer, $other_loads always-on loads on the port buffer"
  }
}
split_static_inputs $block {scan_en scan_mode}

# Place for timing at the slow corner with the functional constraints. Keep no buffering from
# inside the placer: its buffers belong to no domain yet. A target density of 0.62 let reorder
# lane 1's logic pack at 65 to 73% in 5 um bins at the lower left corner of the switched region,
# with the design's highest pin density there; r13's global route used 80 to 99% of that column
# and its detailed route left 1,850 of 2,606 markers in it. 0.58 spreads the same cells further.
#
# PLACE_QUICK = 1 (make test, see Makefile) places by wire length alone, without the routability
# mode, whose rounds of congestion estimates took over half of this stage's 6.5 minutes in r19.
#
# No timing-driven mode. Up to r25 the placement asked for it (-timing_driven, reweighting due at
# 40% overflow), and it never ran (r19, r20, r25: no "Timing-driven iteration" line, "Total
# timing-driven delta area: 0.00"). With the routability mode, gpl runs no timing-driven iteration
# from its routability snapshot (60% overflow here) until the overflow is below its routability
# check (30%), since it keeps the two modes apart (OpenROAD issue 5301), and its threshold test,
# which comes first, marks the 40% as done all the same: the 40% fell inside that window in both
# placements. The regions are not the cause (their known gaps, OpenROAD issues 8144 and 8838, are in
# the cells that a non-virtual repair adds): without the routability mode the 40% ran ("Timing-driven
# iteration 1/1, virtual: true" at overflow 0.392 and 0.393, in the placement with two regions and
# in the switched cells' own), and with it a threshold of 29% ran after the routability rounds
# (overflow 0.284 in both). That run did not pay: on r25's power grid, against the same flow
# without it, global placement took 638 s instead of 380, its wire length fell by 0.06% (616,690
# against 617,071 um) but its WNS went from -376.7 to -389.4 ps, detailed placement's WNS before
# repair from -387.0 to -401.9 ps, and its worst setup slack after repair from +2.6 to +0.6 ps (hold
# +8.4 to +7.6 ps). Each reweighting saw a worst slack of -7 ns ("Timing-driven: worst slack
# -7e-09"), against which the core's paths near -0.4 ns get little weight.
proc place_cells {} {
  if {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK) eq "1"} {
    puts "global placement by wire length alone (PLACE_QUICK)"
    global_placement -keep_resize_below_overflow 0 -density 0.58 -max_phi_coef 1.04
  } else {
    global_placement -routability_driven -keep_resize_below_overflow 0 -density 0.58 -max_phi_coef 1.04
  }
}
place_cells

# The placer fences the switched region by its bounding box, which takes in the always-on pockets
# and strips and the notch, so a tenth of the switched cells land there; moving them into the
# region afterwards piled them beside the pockets (reorder lane 1's column up to r16) or, spread
# wider, lengthened the wiring by a fifth (r17's first route). Place the switched cells a second
# time, with the always-on cells held where the first placement put them and the parts of the
# bounding box outside the region blocked.
proc outside_region_boxes {block} {
  set boxes [region_boxes $block]
  set bx1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set by1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set bx2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set by2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set edges [lsort -real -unique [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
  set outside {}
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box x1 ry1 x2 ry2
      if {$ry1 <= $y1 + 1e-6 && $ry2 >= $y2 - 1e-6} {
        lappend covered [list $x1 $x2]
      }
    }
    set x $bx1
    foreach interval [lsort -real -index 0 $covered] {
      lassign $interval x1 x2
      if {$x1 > $x + 1e-6} {
        lappend outside [list $x $y1 $x1 $y2]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $bx2 - 1e-6} {
      lappend outside [list $x $y1 $bx2 $y2]
    }
  }
  return $outside
}
proc place_switched_again {block} {
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set blockages {}
  foreach box [outside_region_boxes $block] {
    lassign $box x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  puts "second placement of the switched cells: [llength $held] always-on cells held, [llength $blockages] boxes outside the region blocked"
  place_cells
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_switched_again $block
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

assign_added_cells $block

# Stitch the chains by location, then buffer the scan enable's tree and the legs to the ports
source [file join [file dirname [info script]] scan.tcl]
scan_stitch $block
remember_cells $block
estimate_parasitics -placement
repair_design
assign_added_cells $block

# Bring every cell into its own domain and off the keep-outs: the macros with their halos and the
# hard placement blockages (the notch, and the halos again, blocked by the floorplan). A cell
# whose box overlaps a keep-out moves to the nearest side where its whole box is clear of every
# keep-out. A cell outside its domain goes to the nearest 5.4 um bin of its
# domain's rows that has room, as does the overflow of a bin fuller than its rows: the placer
# fences a region by its bounding box, so switched cells land in the always-on pockets, and
# moving them to the nearest edge would pile them up beyond the legalizer's reach. Since the
# switched cells are placed a second time inside their region (above), few cells move here.
#
# Up to r25 the keep-outs were the macros' halos alone and the test was a cell's centre: the
# placer honours the blockages only by density, so 99 cells were left overlapping the notch (41)
# or a halo (58) by up to 0.7 um with their centres outside (117 with PLACE_QUICK), which detailed
# placement cleared (floorplan check keepouts_global_place). On r25's power grid the box test leaves
# none in either placement, for 130 um less wire (PLACE_QUICK=0) and the same WNS.
proc keepout_boxes {block} {
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $keepouts
}

# The keep-outs that a box {x1 y1 x2 y2} overlaps
proc overlapped_keepouts {box keepouts} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      lappend found $keepout
    }
  }
  return $found
}

# Nearest lower left corner for a box {x1 y1 x2 y2} off every keep-out, inside the core and with its
# centre in its domain, or "" when none is found: the sides of the keep-outs that it overlaps, and
# from there once more where halos abut
proc clear_of_keepouts {box keepouts core table_boxes in_table dbu} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  lassign $core cx1 cy1 cx2 cy2
  set tried [dict create]
  set candidates [list [list $x1 $y1]]
  set best ""
  for {set level 0} {$level < 2 && $best eq ""} {incr level} {
    set next {}
    foreach candidate $candidates {
      lassign $candidate px py
      foreach keepout [overlapped_keepouts [list $px $py [expr {$px + $dx}] [expr {$py + $dy}]] $keepouts] {
        lassign $keepout kx1 ky1 kx2 ky2
        foreach point [list [list [expr {$kx1 - $dx}] $py] [list $kx2 $py] [list $px [expr {$ky1 - $dy}]] [list $px $ky2]] {
          if {[dict exists $tried $point]} {
            continue
          }
          dict set tried $point 1
          lappend next $point
          lassign $point nx ny
          if {$nx < $cx1 || $ny < $cy1 || $nx + $dx > $cx2 || $ny + $dy > $cy2} {
            continue
          }
          if {[llength [overlapped_keepouts [list $nx $ny [expr {$nx + $dx}] [expr {$ny + $dy}]] $keepouts]]} {
            continue
          }
          if {[inside_point [expr {($nx + $dx / 2.0) / $dbu}] [expr {($ny + $dy / 2.0) / $dbu}] $table_boxes] != $in_table} {
            continue
          }
          set distance [expr {abs($nx - $x1) + abs($ny - $y1)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
          }
        }
      }
    }
    set candidates $next
  }
  return [lrange $best 1 2]
}

proc spread_into_domains {block} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round(5.4 * $dbu)}]
  set fill 0.85
  set table_boxes [region_boxes $block]
  set keepouts [keepout_boxes $block]
  set core_rect [$block getCoreArea]
  set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]

  # Room and row pieces per bin and domain
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set domain [expr {[inside_point $x $y $table_boxes] ? "TABLE" : "AON"}]
    set by [expr {[$box yMin] / $bin}]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx * $bin < [$box xMax]} {incr bx} {
      set x1 [expr {max([$box xMin], $bx * $bin)}]
      set x2 [expr {min([$box xMax], ($bx + 1) * $bin)}]
      if {$x2 <= $x1} {
        continue
      }
      set key "$domain,$bx,$by"
      set room($key) [expr {([info exists room($key)] ? $room($key) : 0) + ($x2 - $x1) * double([$box dy])}]
      lappend pieces($key) [list $x1 $x2 [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }

  # Use of the room by the cells that stay, and the list of cells to move
  set movers {}
  set nudged 0
  foreach inst [$block getInsts] {
    if {[physical_only $inst] || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set domain [expr {[$inst getGroup] ne "NULL" ? "TABLE" : "AON"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set stray [expr {[inside_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $table_boxes] != ($domain eq "TABLE")}]

    # Nudge a cell in its own domain whose box overlaps a keep-out to the nearest side clear of all
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {!$stray && [llength [overlapped_keepouts $cell_box $keepouts]]} {
      set point [clear_of_keepouts $cell_box $keepouts $core $table_boxes [expr {$domain eq "TABLE"}] $dbu]
      if {$point eq ""} {
        set stray 1
      } else {
        $inst setLocation {*}$point
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr nudged
      }
    }
    if {$stray} {
      lappend movers [list $inst $domain $x $y $area]
    } else {
      set key "$domain,[expr {$x / $bin}],[expr {$y / $bin}]"
      set used($key) [expr {([info exists used($key)] ? $used($key) : 0) + $area}]
      lappend members($key) [list $inst $domain $x $y $area]
    }
  }

  # Move the overflow of bins fuller than their rows too, since the legalizer searches only 27 um around a cell
  foreach key [array names members] {
    set limit [expr {[info exists room($key)] ? $room($key) : 0}]
    foreach member $members($key) {
      if {$used($key) <= $limit} {
        break
      }
      lappend movers $member
      set used($key) [expr {$used($key) - [lindex $member 4]}]
    }
  }

  # Give each stray cell the nearest bin of its domain with room, searching outward ring by ring
  set moved [dict create TABLE 0 AON 0]
  expr {srand(1)}
  foreach mover $movers {
    lassign $mover inst domain x y area
    set cx [expr {$x / $bin}]
    set cy [expr {$y / $bin}]
    set found ""
    for {set ring 0} {$ring < 60 && $found eq ""} {incr ring} {
      set best ""
      for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
        for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by} {
          if {max(abs($bx - $cx), abs($by - $cy)) != $ring} {
            continue
          }
          set key "$domain,$bx,$by"
          if {![info exists room($key)]} {
            continue
          }
          set free [expr {$room($key) * $fill - ([info exists used($key)] ? $used($key) : 0)}]
          if {$free < $area} {
            continue
          }
          set distance [expr {abs(($bx + 0.5) * $bin - $x) + abs(($by + 0.5) * $bin - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $key]
          }
        }
      }
      set found [lindex $best 1]
    }
    if {$found eq ""} {
      continue
    }
    set used($found) [expr {([info exists used($found)] ? $used($found) : 0) + $area}]

    # Drop the cell at a random point of the bin's rows, so that the legalizer finds no pile
    set total 0
    foreach piece $pieces($found) {
      set total [expr {$total + [lindex $piece 1] - [lindex $piece 0]}]
    }
    set pick [expr {rand() * $total}]
    foreach piece $pieces($found) {
      lassign $piece x1 x2 py row_x1 row_x2
      if {$pick <= $x2 - $x1} {
        break
      }
      set pick [expr {$pick - ($x2 - $x1)}]
    }
    # The whole box within its row, whose ends stop at the keep-outs
    set box [$inst getBBox]
    set px [expr {round($x1 + $pick - [$box getDX] / 2.0)}]
    set px [expr {max($row_x1, min($px, $row_x2 - [$box getDX]))}]
    $inst setLocation $px [expr {round($py - [$box getDY] / 2.0)}]
    dict incr moved $domain
  }
  puts "spread into their domains: [dict get $moved TABLE] switched and [dict get $moved AON] always-on cells of [llength $movers]; $nudged nudged off keep-outs"
}
spread_into_domains $block

# Report
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} > $build_dir/reports/global_place_timing.txt

# Check that every supply net is one connected grid (moved here from the power stage, where the
# unplaced cells made it take 3 minutes; the placed cells are left out by -floorplanning)
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage_db $build_dir/4_1_global_place.odb
