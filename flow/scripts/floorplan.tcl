# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/orfs/results/asap7/inlist_filter/base/1_2_yosys.v
link_design inlist_filter
read_flow_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for scan flops, so that the pockets and the core are sized with them
source [file join [file dirname [info script]] scan.tcl]
scan_swap $block

# Convert microns to database units
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Snap a length in microns down to whole sites or to whole pairs of rows
proc on_sites {value} {
  return [expr {floor($value / 0.054 + 1e-6) * 0.054}]
}
proc on_row_pairs {value} {
  return [expr {floor($value / 0.540 + 1e-6) * 0.540}]
}

# Outline
# The tools take no L-shaped die, so the die is the L's bounding box and a full placement and
# routing blockage covers the notch. The L's core holds cells, taps and macros at 54% once routed:
# r25's routed design (cells and taps 13,864 um2, macros 6,554 um2) needs an L of 37,811 um2.
# The height is the smallest that keeps the notch's lower edge at or above y = 100 um, so that
# the ingress pocket's bump site (200, 100) stays below the notch on the 50 um bump grid, and the
# width then sets the L: 266.004 um gives 37,818 um2 (54.0%) in a 44,529 um2 box at 1.59:1.
set die_width 266.004
set die_height 167.400
set margin 1.080
set core_right [expr {$margin + [on_sites [expr {$die_width - 2 * $margin}]]}]
set core_top [expr {$margin + [on_row_pairs [expr {$die_height - 2 * $margin}]]}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Notch for the page decoder: the upper right, a third of the width and 40% of the height
set notch_x [expr {$margin + [on_sites [expr {$die_width * 2.0 / 3.0 - $margin}]]}]
set notch_y [expr {$margin + [on_row_pairs [expr {$die_height * 0.6 - $margin}]]}]
puts [format "notch from (%.3f, %.3f) to the die corner" $notch_x $notch_y]

# Always-on area
# Bumps stand on a 50 um grid from the block origin. Each pocket lies around one site and is at
# least 25 um square, larger where its units need more room at 60% density. Strips 6.48 um wide,
# enough for one strap pair of the grid, join the pockets along the edges.
set bump_pitch 50.0
set strip 6.480
set density 0.6

# Cell area of the instances whose names match a pattern
proc unit_area {pattern} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  return $area
}

# Side of a square pocket for some units
proc pocket_side {patterns} {
  global density
  set area 0.0
  foreach pattern $patterns {
    set area [expr {$area + [unit_area $pattern]}]
  }
  return [expr {max(25.0, sqrt($area / $density))}]
}

# Left pocket for the TAP register, the sequencer and the reset synchronizer, around the site (0, 50)
set side [pocket_side {^u_tap_register/ ^u_power_sequencer/ ^u_bist_control/ ^u_reset_sync/ ^u_iso_left/ ^u_iso_scan/}]
set left_site [list 0.0 50.0]
set left_y1 [expr {$margin + [on_row_pairs [expr {50.0 - $side / 2 - $margin}]]}]
set left_y2 [expr {$margin + [on_row_pairs [expr {50.0 + $side / 2 - $margin}]]}]
set left_pocket [list $margin $left_y1 [expr {$margin + [on_sites $side]}] $left_y2]

# Egress pocket on the bottom edge, around the bottom site below the middle of the notch
set side [pocket_side {^u_egress/ ^u_bypass_path/ ^u_iso_egress/}]
set egress_x [expr {$bump_pitch * round(($notch_x + $die_width) / 2 / $bump_pitch)}]
set egress_site [list $egress_x 0.0]
set egress_pocket [list [expr {$margin + [on_sites [expr {$egress_x - $side / 2 - $margin}]]}] $margin \
  [expr {$margin + [on_sites [expr {min($egress_x + $side / 2, $core_right) - $margin}]]}] \
  [expr {$margin + [on_row_pairs $side]}]]

# Ingress pocket at the notch's inner corner, around the site in the L nearest the corner, cut back to the notch's edges
set ingress_site {}
for {set i 0} {$i * $bump_pitch <= $die_width} {incr i} {
  for {set j 0} {$j * $bump_pitch <= $die_height} {incr j} {
    set x [expr {$i * $bump_pitch}]
    set y [expr {$j * $bump_pitch}]
    if {$x >= $notch_x && $y >= $notch_y} {
      continue
    }
    set distance [expr {hypot($x - $notch_x, $y - $notch_y)}]
    if {$ingress_site eq "" || $distance < $best} {
      set ingress_site [list $x $y]
      set best $distance
    }
  }
}
lassign $ingress_site site_x site_y
set side [pocket_side {^u_ingress/ ^u_config_decoder/ ^u_iso_ingress/}]
set half [expr {$side / 2}]
set x1 [expr {min($site_x - $half, $notch_x - $strip)}]
if {$notch_x - $strip - $x1 < $strip} {
  set x1 [expr {$notch_x - $strip}]
}

set x2 [expr {$site_x < $notch_x ? $notch_x : min($site_x + $half, $core_right - $strip)}]
set y1 [expr {min($site_y - $half, $notch_y - $strip)}]
set y2 [expr {$site_y < $notch_y ? $notch_y : $site_y + $half}]

# Keep the pocket's area where the notch cuts it short
if {$site_y < $notch_y} {
  set y1 [expr {min($y1, $y2 - $side * $side / ($x2 - $x1))}]
} else {
  set x1 [expr {min($x1, $x2 - $side * $side / ($y2 - $y1))}]
}
set ingress_pocket [list [expr {$margin + [on_sites [expr {$x1 - $margin}]]}] [expr {$margin + [on_row_pairs [expr {$y1 - $margin}]]}] \
  [expr {$margin + [on_sites [expr {$x2 - $margin}]]}] [expr {$margin + [on_row_pairs [expr {$y2 - $margin}]]}]]
puts "pocket bump sites: left ($left_site), egress ($egress_site), ingress ($ingress_site)"

# Pockets and strips: the left edge up to the pocket, the bottom edge, the right edge below the
# notch, and both inner edges of the notch
set always_on_area [list $left_pocket $egress_pocket $ingress_pocket \
  [list $margin $margin [expr {$margin + $strip}] $left_y2] \
  [list $margin $margin $core_right [expr {$margin + $strip}]] \
  [list [expr {$core_right - $strip}] $margin $core_right $notch_y] \
  [list $notch_x [expr {$notch_y - $strip}] $core_right $notch_y] \
  [list [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $notch_x $core_top]]

# Cut the always-on area into vertical slabs merged sideways, so that its boxes meet only side by
# side and the grid of each box reaches the rails on its top and bottom edges
set x_edges {}
foreach box $always_on_area {
  lappend x_edges [lindex $box 0] [lindex $box 2]
}
set x_edges [lsort -real -unique $x_edges]
set always_on_boxes {}
foreach x1 [lrange $x_edges 0 end-1] x2 [lrange $x_edges 1 end] {
  set spans {}
  foreach box $always_on_area {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 + 1e-6 && $bx2 >= $x2 - 1e-6} {
      lappend spans [list $by1 $by2]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1] + 1e-6} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span y1 y2
    set joined 0
    for {set i 0} {$i < [llength $always_on_boxes]} {incr i} {
      lassign [lindex $always_on_boxes $i] bx1 by1 bx2 by2
      if {abs($bx2 - $x1) < 1e-6 && abs($by1 - $y1) < 1e-6 && abs($by2 - $y2) < 1e-6} {
        lset always_on_boxes $i 2 $x2
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend always_on_boxes [list $x1 $y1 $x2 $y2]
    }
  }
}
foreach box $always_on_boxes {
  puts [format "PD_AON box   %8.3f %8.3f %8.3f %8.3f" {*}$box]
}

# Right end of the L at a height
proc l_right {y} {
  global notch_x notch_y core_right
  return [expr {$y >= $notch_y - 1e-6 ? $notch_x : $core_right}]
}

# Remove intervals {a b} from a list of intervals
proc subtract_intervals {intervals cuts} {
  foreach cut $cuts {
    lassign $cut c1 c2
    set kept {}
    foreach interval $intervals {
      lassign $interval a b
      if {$c2 <= $a + 1e-6 || $c1 >= $b - 1e-6} {
        lappend kept $interval
        continue
      }
      if {$c1 > $a + 1e-6} { lappend kept [list $a $c1] }
      if {$c2 < $b - 1e-6} { lappend kept [list $c2 $b] }
    }
    set intervals $kept
  }
  return $intervals
}

# Always-on intervals of the band from y1 to y2
proc always_on_intervals {y1 y2} {
  global always_on_boxes
  set intervals {}
  foreach box $always_on_boxes {
    lassign $box x1 by1 x2 by2
    if {$by1 <= $y1 + 1e-6 && $by2 >= $y2 - 1e-6} {
      lappend intervals [list $x1 $x2]
    }
  }
  return $intervals
}

# Switched region: the L less the always-on boxes, in horizontal slabs merged upward
set edges [list $margin $core_top $notch_y]
foreach box $always_on_boxes {
  lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -real -unique $edges]
set table_boxes {}
foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
  foreach interval [subtract_intervals [list [list $margin [l_right $y1]]] [always_on_intervals $y1 $y2]] {
    lassign $interval x1 x2
    set joined 0
    for {set i 0} {$i < [llength $table_boxes]} {incr i} {
      lassign [lindex $table_boxes $i] bx1 by1 bx2 by2
      if {abs($bx1 - $x1) < 1e-6 && abs($bx2 - $x2) < 1e-6 && abs($by2 - $y1) < 1e-6} {
        lset table_boxes $i [list $x1 $by1 $x2 $y2]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend table_boxes [list $x1 $y1 $x2 $y2]
    }
  }
}

# Fence the switched domain: all of u_table
set table_region [odb::dbRegion_create $block PD_TABLE]
$table_region setRegionType EXCLUSIVE
foreach box $table_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $table_region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  puts [format "PD_TABLE box %8.3f %8.3f %8.3f %8.3f" {*}$box]
}
set table_group [odb::dbGroup_create $table_region PD_TABLE]
set table_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_table/*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $table_group addInst $inst
    incr table_cells
  }
}
puts "PD_TABLE holds $table_cells cells besides the 12 macros"

# Keep the always-on boxes, the pockets and their bump sites for the power grid and placement
odb::dbStringProperty_create $block always_on_boxes $always_on_boxes
odb::dbStringProperty_create $block pockets [list [concat left $left_pocket] [concat egress $egress_pocket] \
  [concat ingress $ingress_pocket]]
odb::dbStringProperty_create $block vdd_bump_sites [list $left_site $egress_site $ingress_site]

# Rows by domain
# A row is split where the domain changes, with four empty sites between the parts, and a
# switched row loses the part that lies against an always-on row above or below it. The rails
# of the two domains then never touch, and a domain boundary between rows falls on a VSS rail.
set site [[lindex [$block getRows] 0] getSite]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
set row_count [expr {round(($core_top - $margin) / 0.270)}]
set gap 0.216

# Table intervals of row i, before the gaps
proc table_intervals {i} {
  global margin
  set y1 [expr {$margin + $i * 0.270}]
  set y2 [expr {$y1 + 0.270}]
  return [subtract_intervals [list [list $margin [l_right $y1]]] [always_on_intervals $y1 $y2]]
}

set made 0
for {set i 0} {$i < $row_count} {incr i} {
  set y [expr {$margin + $i * 0.270}]
  set orient [dict get $row_orients [to_dbu $y]]
  set segments {}
  foreach interval [always_on_intervals $y [expr {$y + 0.270}]] {
    lappend segments [concat $interval AON]
  }
  set cuts {}
  foreach interval [always_on_intervals $y [expr {$y + 0.270}]] {
    lassign $interval a b
    lappend cuts [list [expr {$a - $gap}] [expr {$b + $gap}]]
  }
  foreach neighbour [list [expr {$i - 1}] [expr {$i + 1}]] {
    if {$neighbour < 0 || $neighbour >= $row_count} {
      continue
    }
    set ny [expr {$margin + $neighbour * 0.270}]
    foreach interval [always_on_intervals $ny [expr {$ny + 0.270}]] {
      lappend cuts $interval
    }
  }
  foreach interval [subtract_intervals [table_intervals $i] $cuts] {
    lappend segments [concat $interval TABLE]
  }
  foreach segment $segments {
    lassign $segment a b domain
    set sites [expr {round(($b - $a) / 0.054)}]
    if {$sites < 20} {
      continue
    }
    odb::dbRow_create $block ROW_${i}_$made $site [to_dbu $a] [to_dbu $y] $orient HORIZONTAL $sites [$site getWidth]
    incr made
  }
}
puts "$made row segments in $row_count rows"

# Block placement and routing over the notch. The routing blockage starts 0.1 um inside it, so
# that the rails of the rows along its edges keep their full width.
set die_right [to_dbu $die_width]
set die_top [to_dbu $die_height]
odb::dbBlockage_create $block [to_dbu $notch_x] [to_dbu $notch_y] $die_right $die_top
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [to_dbu [expr {$notch_x + 0.1}]] [to_dbu [expr {$notch_y + 0.1}]] $die_right $die_top
  }
}

# Macros
# Each sub-table is a row of four banks in two facing pairs around a shared pin channel, with
# the pins on the macros' left edge (R0) or right edge (MY). The lanes sit at the notch's inner
# corner, lanes 0 and 1 in the upper leg and lanes 2 and 3 below the notch, so both rows end a
# lane's width left of the notch: sub-table 0 along the top of the upper leg, sub-table 1 below
# it in the lower leg, with the arbiters and replay queues in the band between them. The lane
# width and the band follow from the units' synthesized area at 60% density.
set halo 2.0
set channel 10.0
set bank_width 16.720
set bank_height 42.000

set lane_area [unit_area {^u_table/g_lane\\?\[[01]\\?\]}]
set band_area [expr {[unit_area {^u_table/g_replay}] + [unit_area {^u_table/g_bank\\?\[\d\\?\]\.u_bank_arbiter}]}]
set group_width [expr {4 * $bank_width + 2 * $channel}]
set lane_width [expr {$lane_area / $density / ($core_top - $notch_y)}]
set middle_band [expr {$band_area / $density / $group_width}]
puts [format "lanes 0 and 1: %.0f um2, %.1f um wide; arbiters and replay queues: %.0f um2, a %.1f um band" \
  $lane_area $lane_width $band_area $middle_band]

# Read a memory's index from its hierarchical name
proc memory_index {name pattern} {
  if {![regexp $pattern $name -> index]} {
    error "cannot read the index of memory $name"
  }
  return $index
}

# Place one macro with its halo, and return its box in microns
proc place_memory {inst x y orient} {
  global halo block
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set keep [to_dbu $halo]
  odb::dbBox_create $inst $keep $keep $keep $keep
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]

  # Block the halo for placement too, since the global placer does not read instance halos
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
  set corners [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  puts [format "%-56s %8.3f %8.3f %s" [$inst getName] {*}[lrange $corners 0 1] [$inst getOrient]]
  return $corners
}

set banks [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { dict set banks [memory_index [$inst getName] {g_bank\\?\[(\d+)\\?\]}] $inst }
    fakeregfile_64x64 { dict set buffers [memory_index [$inst getName] {g_reorder\\?\[(\d+)\\?\]}] $inst }
  }
}
if {[dict size $banks] != 8 || [dict size $buffers] != 4} {
  error "expected 8 set banks and 4 reorder buffers, found [dict size $banks] and [dict size $buffers]"
}

set group_right [expr {$notch_x - $strip - $halo - $lane_width}]
set group_left [expr {$margin + [on_sites [expr {$group_right - $group_width - $margin}]]}]
set row0_y [expr {$margin + [on_row_pairs [expr {$core_top - $halo - $bank_height - $margin}]]}]
set row1_y [expr {$margin + [on_row_pairs [expr {$row0_y - $middle_band - $bank_height - $margin}]]}]
set channels {}
foreach subtable {0 1} y [list $row0_y $row1_y] {
  foreach pair {0 1} {
    set left [expr {$group_left + $pair * (2 * $bank_width + $channel)}]
    set right [expr {$left + $bank_width + $channel}]
    set facing_left [place_memory [dict get $banks [expr {4 * $subtable + 2 * $pair}]] $left $y MY]
    set facing_right [place_memory [dict get $banks [expr {4 * $subtable + 2 * $pair + 1}]] $right $y R0]
    lappend channels [list [lindex $facing_left 2] [lindex $facing_left 1] [lindex $facing_right 0] [lindex $facing_left 3]]
  }
}

# Reorder buffers: two facing pairs in a row on the bottom strip of the lower leg, centred under
# the right edge of sub-table 1's group, between the banks and the lanes. The placer puts the
# reorder lanes' logic there, where their hit results and keys come from (r07, r10 and r11 put its
# centre near (108, 30) um), while the row below the notch stood 100 um away from it, and r11's
# first route piled 1,066 overflow markers into the column between the ingress pocket and that
# row. Each pair's pin channel carries about 280 pins: 12 um leaves 8 um between the halos (r10
# had 8 um, and its two RAM clock nets detoured round the crowded channel).
set buffer_width 8.360
set buffer_height 28.000
set buffer_channel 12.0
set buffers_width [expr {4 * $buffer_width + 2 * $buffer_channel}]
set buffers_left [expr {$margin + [on_sites [expr {$group_right - $buffers_width / 2 - $margin}]]}]
set buffers_y [expr {$margin + ceil(($strip + $halo) / 0.540 - 1e-6) * 0.540}]
foreach pair {0 1} {
  set left [expr {$buffers_left + $pair * (2 * $buffer_width + $buffer_channel)}]
  set right [expr {$left + $buffer_width + $buffer_channel}]
  set facing_left [place_memory [dict get $buffers [expr {2 * $pair}]] $left $buffers_y MY]
  set facing_right [place_memory [dict get $buffers [expr {2 * $pair + 1}]] $right $buffers_y R0]
  lappend channels [list [lindex $facing_left 2] [lindex $facing_left 1] [lindex $facing_right 0] [lindex $facing_left 3]]
}

# Keep other logic out of the pin channels, between the halos, where the input registers sit at the macro pins
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [to_dbu [expr {$x1 + $halo}]] [to_dbu $y1] [to_dbu [expr {$x2 - $halo}]] [to_dbu $y2]]
  $blockage setSoft
}

# Taps within 25 um on every row segment, with end caps at the ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# Buses run in bit order along their edge, on M4 across vertical edges and M5 across horizontal
# ones, each pin on a routing track and inside the L.
proc place_along {ports layer x1 y1 x2 y2} {
  set count [llength $ports]
  set vertical [expr {abs($x1 - $x2) < 1e-6}]
  set step [expr {(($vertical ? $y2 - $y1 : $x2 - $x1)) / double($count)}]
  set i 0
  foreach port $ports {
    set along [expr {($vertical ? $y1 : $x1) + ($i + 0.5) * $step}]
    set along [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]
    if {$vertical} {
      set x [expr {$x1 < 1.0 ? 0.096 : $x1 - 0.096}]
      place_pin -pin_name $port -layer $layer -location [list $x $along] -pin_size {0.192 0.024}
    } else {
      set y [expr {$y1 < 1.0 ? 0.096 : $y1 - 0.096}]
      place_pin -pin_name $port -layer $layer -location [list $along $y] -pin_size {0.024 0.192}
    }
    incr i
  }
}

# List a bus's bits from low to high
proc bits {name low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Words of some lanes with their keep bytes
proc lane_ports {prefix lanes} {
  set names {}
  foreach lane $lanes {
    lappend names {*}[bits ${prefix}_tdata [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend names {*}[bits ${prefix}_tkeep [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  }
  return $names
}

# Ingress: lanes 0 and 1 up the notch's left edge, lanes 2 and 3 along its bottom edge, control at the corner
set ingress_control {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}
place_along [concat $ingress_control [lane_ports s_axis {0 1}]] M4 $notch_x $notch_y $notch_x $core_top
place_along [lane_ports s_axis {2 3}] M5 $notch_x $notch_y $core_right $notch_y

# Egress: all lanes along the bottom edge around the egress pocket, control at its middle
set egress_control [concat {m_axis_tvalid m_axis_tready m_axis_tlast} [bits m_axis_tuser 0 5]]
set egress_ports [concat [lane_ports m_axis {0 1}] $egress_control [lane_ports m_axis {2 3}]]
place_along $egress_ports M5 [expr {$egress_x - 55.0}] 0 [expr {min($egress_x + 55.0, $core_right)}] 0

# Left edge: clocks, reset, power handshake and TAP at the pocket, scan above it
set left_ports {tck tap_reset tap_sel tap_capture tap_shift tap_update tap_tdi tap_tdo pwr_req pwr_ack core_rst_n core_clk}
place_along $left_ports M4 0 $left_y1 0 $left_y2
set scan_ports [concat {scan_mode scan_en} [bits scan_in 0 23] [bits scan_out 0 23]]
place_along $scan_ports M4 0 [expr {$left_y2 + 5.0}] 0 [expr {$core_top - 5.0}]

# Report and save
report_design_area
write_db $build_dir/2_floorplan.odb.new
file rename -force $build_dir/2_floorplan.odb.new $build_dir/2_floorplan.odb
