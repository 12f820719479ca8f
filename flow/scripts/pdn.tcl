# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Supply pins of every cell and macro by domain
connect_supplies $block

# Domains for the grid generator
# pdngen takes one rectangle per region and claims every row that touches it, so the switched
# domain is the core domain and each always-on box is a region of its own. The rows of the two
# domains never touch, and each box is grown by half a row to cover the rails on its edges.
set always_on_boxes [[odb::dbStringProperty_find $block always_on_boxes] getValue]
set_voltage_domain -name CORE -power VDD_SW -ground VSS
set always_on_domains {}
set index 0
foreach box $always_on_boxes {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block AON_$index]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round(($y1 - 0.135) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y2 + 0.135) * $dbu)}]
  set_voltage_domain -name AON_$index -region AON_$index -power VDD -ground VSS
  lappend always_on_domains AON_$index
  incr index
}

# Grids up to M7 for the cells and memories. extra gives each cell grid's added M5 straps as
# {offset net}, the offset of the strap's centre line from the core's left edge (see the row-end
# feeds below).
proc define_cell_grids {extra} {
  global memory_masters always_on_domains
  # Switched grid up to M7
  define_pdn_grid -name table -voltage_domains CORE
  add_pdn_stripe -grid table -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid table -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid table -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # M7 at the always-on grid's pitch, so that each memory grid's M6 straps, which span 5.5 um of a
  # reorder buffer, cross a strap of each net wherever the buffer stands. At 10.8 um the shrunk
  # outline left reorder buffers 1 and 2 without one (PSM-0069 at r26's global placement), where
  # r25's happened to have them. The signals use 1.4% of M7 (r25's global route).
  add_pdn_stripe -grid table -layer M7 -width 0.544 -spacing 0.6 -pitch 5.4 -offset 1.0
  foreach strap [dict get $extra table] {
    add_pdn_stripe -grid table -layer M5 -width 0.12 -pitch 5.4 -offset [lindex $strap 0] -number_of_straps 1 -nets [lindex $strap 1]
  }
  add_pdn_connect -grid table -layers {M1 M2}
  add_pdn_connect -grid table -layers {M2 M5}
  add_pdn_connect -grid table -layers {M5 M6}
  # Space the V6 cuts for the deck's spacing rule, which pdngen's default arrays break
  add_pdn_connect -grid table -layers {M6 M7} -cut_pitch 0.078

  # Memory grid
  # Each memory draws its current through its own M4 pins. With only the core grid's straps over it
  # (one VDD_SW M5 strap and one M7 strap over a reorder buffer), r25's IR estimate put 11 of the 27 mV
  # at reorder buffer 2 between its pins and the M7 strap. Straps five times as dense on M5 and twice
  # on M6 over the macros take that current up through about seven times the vias.
  define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
  add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

  # Always-on grid up to M7, dense enough that each 6.48 um strip holds a strap pair on M5 and M7
  define_pdn_grid -name always_on -voltage_domains $always_on_domains
  add_pdn_stripe -grid always_on -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid always_on -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid always_on -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid always_on -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid always_on -layer M7 -width 0.544 -spacing 0.6 -pitch 5.4 -offset 1.0
  foreach strap [dict get $extra always_on] {
    add_pdn_stripe -grid always_on -layer M5 -width 0.12 -pitch 5.4 -offset [lindex $strap 0] -number_of_straps 1 -nets [lindex $strap 1]
  }
  add_pdn_connect -grid always_on -layers {M1 M2}
  add_pdn_connect -grid always_on -layers {M2 M5}
  add_pdn_connect -grid always_on -layers {M5 M6}
  add_pdn_connect -grid always_on -layers {M6 M7} -cut_pitch 0.078
}

# Row-end feeds
#
# The memory grid's halo keeps the core grid's straps 2 um off each memory, so a row that ends at a
# memory's halo is fed only from the nearest M5 strap pair, up to a whole 5.4 um pitch away, along
# its 0.018 um M1 and M2 rails. In r27 a BUFx12f clock buffer at such a row end, 3.5 um from the
# strap, set VSS's worst drop at sign-off (17.7 mV, 3 mV of it along the rails). Each memory side
# whose row ends lie farther than feed_reach from a strap of either net takes an added M5 pair
# beside the row ends; it runs the core's height, as the grid's other straps do, and joins the
# rails, M6 and M7 as they do. The check after the grid is built fails the stage on any row end
# left farther than feed_reach from a strap of each of its nets.
set feed_reach 1.08
set feed_inset 0.3

# Row ends beside the memories: {side x y1 y2 grid rows} with x the outermost row end, y1 to y2
# the span of the rows that end beside the memory's 2 um halo and lie wholly within its height, grid the cell grid of those rows, and
# rows each such row as {x y1 y2 orient}
proc memory_row_ends {block always_on_boxes} {
  global memory_masters
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} {
      continue
    }
    set box [$inst getBBox]
    set mx1 [$box xMin]
    set my1 [$box yMin]
    set mx2 [$box xMax]
    set my2 [$box yMax]
    set left ""
    set right ""
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r yMin] < $my1 - 2 * $dbu || [$r yMax] > $my2 + 2 * $dbu} {
        continue
      }
      if {[$r xMax] <= $mx1 && [$r xMax] > $mx1 - 3 * $dbu} {
        lappend left [list [expr {[$r xMax] / double($dbu)}] [expr {[$r yMin] / double($dbu)}] [expr {[$r yMax] / double($dbu)}] [$row getOrient]]
      }
      if {[$r xMin] >= $mx2 && [$r xMin] < $mx2 + 3 * $dbu} {
        lappend right [list [expr {[$r xMin] / double($dbu)}] [expr {[$r yMin] / double($dbu)}] [expr {[$r yMax] / double($dbu)}] [$row getOrient]]
      }
    }
    foreach side {left right} {
      set rows [set $side]
      if {$rows eq ""} {
        continue
      }
      set x [lindex [lsort -real -index 0 [expr {$side eq "left" ? "-decreasing" : "-increasing"}] $rows] 0 0]
      set y1 [lindex [lsort -real -index 1 $rows] 0 1]
      set y2 [lindex [lsort -real -index 2 -decreasing $rows] 0 2]
      set grid table
      set ym [expr {($y1 + $y2) / 2.0}]
      foreach aon $always_on_boxes {
        lassign $aon ax1 ay1 ax2 ay2
        if {$x >= $ax1 - 0.5 && $x <= $ax2 + 0.5 && $ym >= $ay1 && $ym <= $ay2} {
          set grid always_on
        }
      }
      lappend ends [list $side $x $y1 $y2 $grid $rows]
    }
  }
  return $ends
}

# M5 boxes of a net as {x1 y1 x2 y2} in um
proc m5_boxes {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

# The farthest that any of the rows' rails of the net lies from an M5 strap of the net that
# crosses the rail on the rows' side of the row end, 1e9 where a rail has none within 10 um. A
# cell's VSS is its bottom rail and its power its top one, so a row flipped about x (MX) has VSS
# on top.
proc row_end_reach {boxes side rows ground} {
  set worst 0
  foreach row $rows {
    lassign $row x y1 y2 orient
    set rail [expr {($orient eq "MX") == $ground ? $y2 : $y1}]
    set best 1e9
    foreach box $boxes {
      lassign $box sx1 sy1 sx2 sy2
      if {$sy1 > $rail || $sy2 < $rail} {
        continue
      }
      set distance [expr {$side eq "right" ? $sx2 - $x : $x - $sx1}]
      if {$distance >= 0 && $distance <= 10.0 && $distance < $best} {
        set best $distance
      }
    }
    set worst [expr {max($worst, $best)}]
  }
  return $worst
}

proc unfed_row_ends {block ends} {
  global feed_reach
  foreach net {VDD VDD_SW VSS} {
    set boxes($net) [m5_boxes $block $net]
  }
  set unfed {}
  foreach end $ends {
    lassign $end side x y1 y2 grid rows
    set power [expr {$grid eq "table" ? "VDD_SW" : "VDD"}]
    foreach net [list $power VSS] ground {0 1} {
      set reach [row_end_reach $boxes($net) $side $rows $ground]
      if {$reach > $feed_reach} {
        lappend unfed [list $side $x $y1 $y2 $grid $net $reach]
      }
    }
  }
  return $unfed
}

# Where a strap of the net can go beside a row end: the first place from feed_inset into the rows,
# in steps of a 0.048 um track, whose 0.12 um strap keeps 0.2 um from every M5 box of the cell
# grids that crosses the rows, and from the straps already chosen
proc feed_place {block side x y1 y2 chosen} {
  global feed_inset
  set taken $chosen
  foreach net {VDD VDD_SW VSS} {
    foreach box [m5_boxes $block $net] {
      lassign $box sx1 sy1 sx2 sy2
      if {$sy2 > $y1 && $sy1 < $y2} {
        lappend taken [list $sx1 $sx2]
      }
    }
  }
  for {set k 0} {$k < 60} {incr k} {
    set x1 [expr {$side eq "right" ? $x + $feed_inset + 0.048 * $k : $x - $feed_inset - 0.12 - 0.048 * $k}]
    set clear 1
    foreach span $taken {
      lassign $span a b
      if {$a < $x1 + 0.12 + 0.2 && $b > $x1 - 0.2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x1
    }
  }
  error "no place for a feed strap beside the row end at x $x (y $y1 to $y2)"
}

set memory_ends [memory_row_ends $block $always_on_boxes]
define_cell_grids [dict create table {} always_on {}]
pdngen
set unfed [unfed_row_ends $block $memory_ends]
puts "row ends beside memories: [llength $memory_ends]; rails of a net farther than $feed_reach um from its strap: [llength $unfed]"
if {[llength $unfed] > 0} {
  set extra [dict create table {} always_on {}]
  set chosen {}
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  foreach end $unfed {
    lassign $end side x y1 y2 grid net reach
    # A strap chosen for another memory in the same column runs the core's height and serves here too
    set served 0
    foreach strap $chosen {
      lassign $strap a b strap_net
      if {$strap_net eq $net && ($side eq "right" ? $a >= $x && $b - $x <= $feed_reach : $b <= $x && $x - $a <= $feed_reach)} {
        set served 1
      }
    }
    if {$served} {
      continue
    }
    set x1 [feed_place $block $side $x $y1 $y2 $chosen]
    lappend chosen [list $x1 [expr {$x1 + 0.12}] $net]
    puts [format "  %s row end at x %.3f (y %.3f to %.3f, %s): %s strap %.3f um away, added at %.3f" \
      $side $x $y1 $y2 $grid $net $reach $x1]
    dict lappend extra $grid [list [format %.3f [expr {$x1 + 0.06 - $core_left}]] $net]
  }
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name CORE -power VDD_SW -ground VSS
  for {set i 0} {$i < $index} {incr i} {
    set_voltage_domain -name AON_$i -region AON_$i -power VDD -ground VSS
  }
  define_cell_grids $extra
  pdngen
  set unfed [unfed_row_ends $block $memory_ends]
  foreach end $unfed {
    puts [format "row end still unfed: %s at x %.3f (y %.3f to %.3f, %s), %s strap %.3f um away" {*}$end]
  }
  if {[llength $unfed] > 0} {
    error "[llength $unfed] rails beside memories lie farther than $feed_reach um from a strap of their net"
  }
}


# Drop the grid generator's regions; the placement fence stays
for {set i 0} {$i < $index} {incr i} {
  odb::dbRegion_destroy [$block findRegion AON_$i]
}

# Upper mesh
# M8 runs across and M9 up the block on 2.7 um slots, 1.6 um straps with 1.1 um between them.
# VDD_SW and VSS alternate. VDD takes a pair of M8 slots through each always-on strip and pocket,
# and the M9 slots under each pocket's bump, so that it crosses the switched region only to join
# the pockets.
set strap_width 1.6
set strap_pitch 2.7
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
# The notch is the hard blockage in the die's upper-right corner. The macros' halos are hard
# blockages too: taking the last one instead (up to r11) stopped the straps at the last reorder
# RAM's halo, which left M9 without straps over the right strip and reorder RAM 3 in r10 and r11.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no placement blockage covers the notch in the die's upper-right corner"
}
set notch_x [expr {[$notch xMin] / double($dbu)}]
set notch_y [expr {[$notch yMin] / double($dbu)}]

# Plan straps {start net} from low to high: fixed ones first, then alternating VDD_SW and VSS in the free slots
proc plan_straps {low high fixed} {
  global strap_width strap_pitch
  set straps $fixed
  set parity 0
  for {set start [expr {$low + 0.3}]} {$start + $strap_width <= $high} {set start [expr {$start + $strap_pitch}]} {
    set free 1
    foreach strap $fixed {
      if {abs([lindex $strap 0] - $start) < $strap_width + 1.1 - 1e-6} {
        set free 0
      }
    }
    if {$free} {
      lappend straps [list $start [expr {$parity ? "VSS" : "VDD_SW"}]]
    }
    set parity [expr {!$parity}]
  }
  return [lsort -real -index 0 $straps]
}

# A VDD and VSS pair of M8 straps centred on each always-on box that is short enough to miss the alternating ones
set fixed_m8 {}
foreach box $always_on_boxes {
  lassign $box x1 y1 x2 y2
  if {$x2 - $x1 > $y2 - $y1 || $y2 - $y1 < 25.0} {
    set middle [expr {($y1 + $y2) / 2}]
    set start [format %.3f [expr {$middle - $strap_width - 0.55}]]
    if {[lsearch -exact -index 0 $fixed_m8 $start] < 0} {
      lappend fixed_m8 [list $start VDD] [list [format %.3f [expr {$middle + 0.55}]] VSS]
    }
  }
}
set m8_straps [plan_straps $core_y1 $core_y2 $fixed_m8]

# Any tall box still crossed by no VDD strap takes the VDD_SW strap nearest its middle
foreach box $always_on_boxes {
  lassign $box x1 y1 x2 y2
  set crossed 0
  foreach strap $m8_straps {
    lassign $strap start net
    if {$net eq "VDD" && $start >= $y1 && $start + $strap_width <= $y2} {
      set crossed 1
    }
  }
  if {$crossed} {
    continue
  }
  set middle [expr {($y1 + $y2) / 2}]
  set best -1
  for {set i 0} {$i < [llength $m8_straps]} {incr i} {
    lassign [lindex $m8_straps $i] start net
    if {$net eq "VDD_SW" && $start >= $y1 && $start + $strap_width <= $y2
        && ($best < 0 || abs($start - $middle) < abs([lindex $m8_straps $best 0] - $middle))} {
      set best $i
    }
  }
  if {$best < 0} {
    error "always-on box $box gets no VDD strap on M8"
  }
  lset m8_straps $best 1 VDD
}

# M9: VDD on the slots under each pocket's bump, which feeds across its 16 um pad.
#
# A tall always-on box away from the core's edges, narrower than 10 um (the strip along the
# notch's left edge), is skipped by local_vdd below, so up to r19 its VDD ran up one 0.544 um M7
# strap from the ingress pocket: the IR estimate's worst VDD point (4.40% at 1.25 times power) was
# the top of that strip. Such a box takes a VDD and VSS pair of M9 straps centred on it along the
# whole core, as the short boxes take on M8, which joins the strip's M8 stubs to VDD's M8 straps
# through the ingress pocket and along the bottom edge. Boxes on the core's edges keep their
# straps, on which the sign-off configuration's feed points lie.
set fixed_m9 {}
foreach box $always_on_boxes {
  lassign $box x1 y1 x2 y2
  if {$y2 - $y1 > $x2 - $x1 && $x2 - $x1 < 10.0 && $x1 > $core_x1 + 10.0 && $x2 < $core_x2 - 10.0} {
    set middle [expr {($x1 + $x2) / 2}]
    lappend fixed_m9 [list [format %.3f [expr {$middle - $strap_width - 0.55}]] VDD] \
      [list [format %.3f [expr {$middle + 0.55}]] VSS]
  }
}
set pad 16.0
set m9_straps [plan_straps $core_x1 $core_x2 $fixed_m9]
set pocket_slots [dict create]
foreach site [[odb::dbStringProperty_find $block vdd_bump_sites] getValue] \
  pocket [[odb::dbStringProperty_find $block pockets] getValue] {
  set site_x [lindex $site 0]
  set nearest ""
  for {set i 0} {$i < [llength $m9_straps]} {incr i} {
    lassign [lindex $m9_straps $i] start net
    if {$net eq "VDD_SW" && $start + $strap_width > $site_x - $pad / 2 && $start < $site_x + $pad / 2} {
      lset m9_straps $i 1 VDD
      dict set pocket_slots $i [lrange $pocket 1 4]
      set distance [expr {abs($start + $strap_width / 2 - $site_x)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $i $distance]
      }
    }
  }

  # The slot nearest the bump keeps VDD along the whole core, joining the strips to the pocket
  dict unset pocket_slots [lindex $nearest 0]
}

# Over the always-on boxes, every second VDD_SW slot carries VDD within the box's extent and
# VDD_SW beyond it, 1.1 um apart, which feeds the pockets and strips without taking more of the
# switched region. Slot {start net} becomes pieces {net from to} along the strap; a VDD_SW piece
# shorter than 10 um at the core's edge is left out, since nothing under it needs VDD_SW.
proc local_vdd {straps boxes across low high} {
  global strap_width
  set pieces {}
  foreach strap $straps {
    lappend pieces [list [list [lindex $strap 1] $low $high]]
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$across eq "y"} {
      lassign [list $y1 $y2 $x1 $x2] side1 side2 along1 along2
    } else {
      lassign [list $x1 $x2 $y1 $y2] side1 side2 along1 along2
    }
    if {$side2 - $side1 < 10.0} {
      continue
    }
    set take 1
    for {set i 0} {$i < [llength $straps]} {incr i} {
      lassign [lindex $straps $i] start net
      if {$net ne "VDD_SW" || $start < $side1 || $start + $strap_width > $side2} {
        continue
      }
      if {$take} {
        set kept {}
        foreach piece [lindex $pieces $i] {
          lassign $piece piece_net a b
          if {$b <= $along1 - 1.1 || $a >= $along2 + 1.1} {
            lappend kept $piece
            continue
          }
          if {$a < $along1 - 1.1} { lappend kept [list $piece_net $a [expr {$along1 - 1.1}]] }
          if {$b > $along2 + 1.1} { lappend kept [list $piece_net [expr {$along2 + 1.1}] $b] }
        }
        lappend kept [list VDD $along1 $along2]
        lset pieces $i $kept
      }
      set take [expr {!$take}]
    }
  }
  return $pieces
}
set m8_pieces [local_vdd $m8_straps $always_on_boxes y $core_x1 $core_x2]
set m9_pieces [local_vdd $m9_straps $always_on_boxes x $core_y1 $core_y2]

# Keep VDD on a bump's other slots only over its pocket, and give the rest of each slot to
# VDD_SW, so that the switched bump sites beside the pockets find VDD_SW straps under their pads
dict for {i pocket} $pocket_slots {
  lassign $pocket x1 y1 x2 y2
  set pieces [list [list VDD $y1 $y2]]
  if {$y1 - 1.1 - $core_y1 >= 10.0} {
    lappend pieces [list VDD_SW $core_y1 [expr {$y1 - 1.1}]]
  }
  if {$core_y2 - $y2 - 1.1 >= 10.0} {
    lappend pieces [list VDD_SW [expr {$y2 + 1.1}] $core_y2]
  }
  lset m9_pieces $i $pieces
}

# Write the straps, stopping short of the notch
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach name {VDD VDD_SW VSS} {
  set wires($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set counts [dict create "M8 VDD" 0 "M8 VDD_SW" 0 "M8 VSS" 0 "M9 VDD" 0 "M9 VDD_SW" 0 "M9 VSS" 0]
foreach strap $m8_straps pieces $m8_pieces {
  set start [lindex $strap 0]
  set right [expr {$start + $strap_width > $notch_y ? $notch_x - 0.5 : $core_x2}]
  foreach piece $pieces {
    lassign $piece net a b
    set b [expr {min($b, $right)}]
    if {$b - $a < ($net eq "VDD" ? $strap_width : 10.0)} {
      continue
    }
    odb::dbSBox_create $wires($net) $m8 [expr {round($a * $dbu)}] [expr {round($start * $dbu)}] \
      [expr {round($b * $dbu)}] [expr {round(($start + $strap_width) * $dbu)}] STRIPE
  }
  dict incr counts "M8 [lindex $strap 1]"
}
foreach strap $m9_straps pieces $m9_pieces {
  set start [lindex $strap 0]
  set top [expr {$start + $strap_width > $notch_x ? $notch_y - 0.5 : $core_y2}]
  foreach piece $pieces {
    lassign $piece net a b
    set b [expr {min($b, $top)}]
    if {$b - $a < ($net eq "VDD" ? $strap_width : 10.0)} {
      continue
    }
    odb::dbSBox_create $wires($net) $m9 [expr {round($start * $dbu)}] [expr {round($a * $dbu)}] \
      [expr {round(($start + $strap_width) * $dbu)}] [expr {round($b * $dbu)}] STRIPE
  }
  dict incr counts "M9 [lindex $strap 1]"
}
dict for {key count} $counts {
  puts "full straps $key: $count"
}

# Share of VDD in the slots over the switched region, counting only straps that cross it whole
foreach layer {M8 M9} {
  set total [expr {[dict get $counts "$layer VDD"] + [dict get $counts "$layer VDD_SW"] + [dict get $counts "$layer VSS"]}]
  puts [format "VDD share of %s over the switched region: %.1f%%" $layer [expr {100.0 * [dict get $counts "$layer VDD"] / $total}]]
}

# Block pins on every M9 strap
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# Vias from both domains' M7 straps to the mesh, and between M8 and M9
pdngen -reset
set_voltage_domain -name CORE -power VDD_SW -ground VSS -secondary_power VDD
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M7 M8}
# Space the V8 cuts, since the default arrays break the GDS rules
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# Whether every supply net is one connected grid is checked at the end of global placement: here,
# with the cells not yet placed, the check took 3 of the stage's 4 minutes, with -floorplanning too

# Move signal pins off the ends of the straps on their layer.
#
# r18's detailed route left 10 of its 11 markers (M5 spacing and end-of-line) at four ingress
# pins on the notch's bottom edge, s_axis_tdata[137], [172], [219] and s_axis_tkeep[16], whose
# M5 shapes began 0.056 um above the end of a VDD strap in the same column: the pins are spread
# evenly along the edge and the straps repeat every 5.4 um, so a few pins fall on a strap. Each
# pin that comes within $clearance um of a strap on its layer moves along its edge, by whole
# 0.048 um tracks, to the nearest place that keeps that clearance from every strap and stays off
# the other pins' tracks.
proc clear_pins_of_straps {block clearance} {
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($clearance * $dbu)}]
  set track [expr {round(0.048 * $dbu)}]
  set straps [dict create]
  foreach name {VDD VDD_SW VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set moved 0
  foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2
    if {![dict exists $straps $layer] || ![near_any [list $x1 $y1 $x2 $y2] [dict get $straps $layer] $gap]} {
      continue
    }
    # Along the edge: across the pin's short side
    set along_x [expr {$x2 - $x1 < $y2 - $y1}]
    set others {}
    foreach other $pins {
      lassign $other other_name other_layer ox1 oy1 ox2 oy2
      if {$other_name ne $name && $other_layer eq $layer} {
        lappend others [list $ox1 $oy1 $ox2 $oy2]
      }
    }
    set placed ""
    for {set k 1} {$k <= 40 && $placed eq ""} {incr k} {
      foreach step [list $k [expr {-$k}]] {
        set dx [expr {$along_x ? $step * $track : 0}]
        set dy [expr {$along_x ? 0 : $step * $track}]
        set box [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        if {![near_any $box [dict get $straps $layer] $gap] && ![near_any $box $others [expr {$track / 2}]]} {
          set placed $box
          break
        }
      }
    }
    if {$placed eq ""} {
      error "clear_pins_of_straps: no place for $name within 40 tracks"
    }
    lassign $placed nx1 ny1 nx2 ny2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($nx1 + $nx2) / 2.0 / $dbu}] [expr {($ny1 + $ny2) / 2.0 / $dbu}]] \
      -pin_size [list [expr {($nx2 - $nx1) / double($dbu)}] [expr {($ny2 - $ny1) / double($dbu)}]]
    puts [format "%s moved %.3f um along its edge, off a strap on %s" $name \
      [expr {(($nx1 - $x1) + ($ny1 - $y1)) / double($dbu)}] $layer]
    incr moved
  }
  puts "pins moved off straps: $moved"
}

# Whether a box {x1 y1 x2 y2} comes within gap of any of the boxes
proc near_any {box boxes gap} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 - $gap < $ox2 && $x2 + $gap > $ox1 && $y1 - $gap < $oy2 && $y2 + $gap > $oy1} {
      return 1
    }
  }
  return 0
}
clear_pins_of_straps [ord::get_db_block] 0.15

write_db $build_dir/3_pdn.odb.new
file rename -force $build_dir/3_pdn.odb.new $build_dir/3_pdn.odb
