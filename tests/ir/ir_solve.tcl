# Static drop of each supply net from its bumps

set ::env(FLOW_CORNER) TT
source [file join [file dirname [info script]] .. .. flow scripts setup.tcl]

set database $::env(IR_DB)
set report_dir $build_dir/reports
puts "ir_solve: reading $database"
read_db $database
read_sdc $project_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.70
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set pad 16.0
set pitch 50.0
set nets {VDD VDD_SW VSS}

# Give M8 and M9 the resistance that sign-off takes, which the platform leaves out
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
puts "ir_solve: M8 and M9 at 0.01 kohm/um (0.4 ohm a square at their 0.04 um width)"

# Check the supply nets and collect their M9 straps in microns
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "supply net $name is missing"
  }
  set straps($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps($name)] == 0} {
    error "supply net $name has no M9 strap to take a bump"
  }
  puts "ir_solve: $name has [llength $straps($name)] M9 straps"
}

# Power of every instance
# Cells take Liberty's power at the typical corner with every signal net toggling 0.2 times a
# core_clk cycle and the clocks from the SDC; each set bank takes 3.0 mW and each reorder buffer
# 1.5 mW in place of Liberty's figure. analyze_power_grid adds set_pdnsim_inst_power on top of
# Liberty's own power, so each instance is given the difference between its target and Liberty's.
estimate_parasitics -placement
set_power_activity -global -activity 0.2
set macro_power [expr {[info exists ::env(IR_MACRO_POWER)] ? $::env(IR_MACRO_POWER) : "spec"}]
if {$macro_power eq "spec"} {
  set macro_mw [dict create fakeram_256x64 3.0 fakeregfile_64x64 1.5]
  set macro_adders {}
} elseif {$macro_power eq "liberty"} {
  # Liberty's own figure plus the adders that sign-off takes from the specification's limits
  set macro_mw {}
  set macro_adders [expr {[info exists ::env(IR_MACRO_ADDERS)] ? $::env(IR_MACRO_ADDERS) : ""}]
} else {
  error "IR_MACRO_POWER must be spec or liberty, not $macro_power"
}
puts "ir_solve: macro power $macro_power, [format %.2f $scale] times the power"
set corner [lindex [sta::scenes] 0]

# Spread the switching power of each clock gate's output net over the gate's loads. Until the
# tree is built one gate in the left pocket drives every table register, and the tree's buffers
# will carry that power among the loads instead.
proc move_power {name watts} {
  global moved
  if {![info exists moved($name)]} {
    set moved($name) 0.0
  }
  set moved($name) [expr {$moved($name) + $watts}]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set switching [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 1]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  move_power [$inst getName] [expr {-$switching}]
  foreach load $loads {
    move_power $load [expr {$switching / [llength $loads]}]
  }
  puts [format "ir_solve: %.3f mW of %s spread over %d loads" [expr {1e3 * $switching}] [$inst getName] [llength $loads]]
}
set totals [dict create]
foreach name {VDD VDD_SW} {
  foreach kind {cells macros} {
    dict set totals "$name $kind" 0.0
  }
}
set without_supply 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set sta_inst [sta::find_instance [$inst getName]]
  set liberty_watts [expr {$sta_inst eq "NULL" ? 0.0 : [lindex [sta::instance_power $sta_inst $corner] 3]}]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    set kind macros
  } elseif {[[$inst getMaster] isBlock]} {
    set adder [expr {[dict exists $macro_adders $master] ? [dict get $macro_adders $master] * 1e-3 : 0.0}]
    set watts [expr {$liberty_watts + $adder}]
    set kind macros
  } else {
    set watts [expr {$liberty_watts + ([info exists moved([$inst getName])] ? $moved([$inst getName]) : 0.0)}]
    set kind cells
  }
  if {$watts == 0.0 && $liberty_watts == 0.0} {
    continue
  }
  set rail ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      set rail [[$iterm getNet] getName]
    }
  }
  if {![dict exists $totals "$rail $kind"]} {
    incr without_supply
    continue
  }
  dict set totals "$rail $kind" [expr {[dict get $totals "$rail $kind"] + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $watts - $liberty_watts}]
}
if {$without_supply > 0} {
  error "$without_supply instances with power have no VDD or VDD_SW pin"
}
set summary [open $report_dir/ir_power.txt w]
foreach name {VDD VDD_SW} {
  set cells [expr {1e3 * [dict get $totals "$name cells"]}]
  set macros [expr {1e3 * [dict get $totals "$name macros"]}]
  set line [format "power %s cells_mw %.3f macros_mw %.3f total_mw %.3f scaled_mw %.3f" \
    $name $cells $macros [expr {$cells + $macros}] [expr {$scale * ($cells + $macros)}]]
  puts "ir_solve: $line"
  puts $summary $line
}
close $summary

# Overlap in square microns of a pad at (x, y) with a list of boxes
proc pad_overlap {x y boxes} {
  global pad
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set width [expr {min($x2, $x + $pad / 2) - max($x1, $x - $pad / 2)}]
    set height [expr {min($y2, $y + $pad / 2) - max($y1, $y - $pad / 2)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# Bumps
# VDD takes the sites that the floorplan recorded. Every other site on the 50 um grid takes a
# supply and VSS in a checkerboard, or the one of them whose straps lie under its pad when only
# one does; a site over neither is left out. The supply is VDD where most of the pad's area in the
# core lies over always-on boxes (the strips' sites on the core's edges), else VDD_SW. VSS takes
# the sites whose grid indices add up to an even number, which gives it the site at (250, 50)
# between the reorder buffers and the egress pocket, where the return current of both supplies
# gathers: the other phase left VSS at 3.3% at 1.25 times power there (r07).
#
# Up to r20 the bottom strip's sites at (50, 0) and (150, 0) took VDD_SW, so the strip's VDD ran
# along one 1.6 um M8 strap between the left and the egress pockets: sign-off's worst VDD point
# (3.48% at the workload's power, r20) was a clock buffer in the strip at (108.4, 7.3) um.
set vdd_sites [[odb::dbStringProperty_find $block vdd_bump_sites] getValue]
set always_on_boxes [[odb::dbStringProperty_find $block always_on_boxes] getValue]
set table_boxes [region_boxes $block]
set die [$block getDieArea]
set bumps [dict create VDD {} VDD_SW {} VSS {}]
set vss_phase [expr {[info exists ::env(IR_VSS_PHASE)] ? $::env(IR_VSS_PHASE) : 0}]

# The reorder buffers' row lies between the bottom strip's sites and the next row of sites, and
# in r25 drew its VDD_SW from one site at (100, 50), 30 to 50 um away. Each site column over the
# row therefore takes VDD_SW in the row above it and VSS on the strip below it.
set band_columns {}
if {![info exists ::env(IR_BAND_SITES)] || $::env(IR_BAND_SITES) eq "1"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      set box [$inst getBBox]
      for {set i 0} {$i * $pitch * $dbu <= [$die xMax]} {incr i} {
        if {abs($i * $pitch * $dbu - ([$box xMin] + [$box xMax]) / 2.0) <= $pitch * $dbu / 2} {
          lappend band_columns $i
        }
      }
    }
  }
  set band_columns [lsort -integer -unique $band_columns]
  puts "ir_solve: site columns over the reorder buffers: [lmap i $band_columns {expr {$i * $pitch}}] um"
}
for {set i 0} {$i * $pitch * $dbu <= [$die xMax]} {incr i} {
  for {set j 0} {$j * $pitch * $dbu <= [$die yMax]} {incr j} {
    set x [expr {$i * $pitch}]
    set y [expr {$j * $pitch}]
    set rail ""
    foreach site $vdd_sites {
      if {abs([lindex $site 0] - $x) < 1e-3 && abs([lindex $site 1] - $y) < 1e-3} {
        set rail VDD
      }
    }
    if {$rail eq "" && $i in $band_columns && $j <= 1} {
      set rail [expr {$j == 0 ? "VSS" : "VDD_SW"}]
    }
    if {$rail eq ""} {
      set site_supply [expr {[pad_overlap $x $y $always_on_boxes] > [pad_overlap $x $y $table_boxes] ? "VDD" : "VDD_SW"}]
      set powered [expr {[pad_overlap $x $y $straps($site_supply)] > 0}]
      set ground [expr {[pad_overlap $x $y $straps(VSS)] > 0}]
      if {$powered && $ground} {
        set rail [expr {($i + $j) % 2 == $vss_phase ? "VSS" : $site_supply}]
      } elseif {$powered} {
        set rail $site_supply
      } elseif {$ground} {
        set rail VSS
      } else {
        continue
      }
    }
    if {[pad_overlap $x $y $straps($rail)] <= 0} {
      error "the $rail bump at ($x, $y) lies over no $rail strap"
    }
    dict lappend bumps $rail [list $x $y]
  }
}

# Write the bumps, and the feed points on the straps under each pad for sign-off's power.sources
set layout [open $report_dir/ir_layout.txt w]
puts $layout [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# The notch is the hard blockage in the die's upper-right corner; the macros' halos are hard blockages too
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    puts $layout [format "notch %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach box [region_boxes $block] {
  puts $layout [format "table %.3f %.3f %.3f %.3f" {*}$box]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
# Feed points: 1.6 um squares on the M9 straps under each pad, as sign-off reads power.sources.
# With IR_FEED = overlap (the default) they tile each strap's overlap with the pad, where the
# pad's vias land; with IR_FEED = centre each strap gets one point at the middle of its overlap.
set feed [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "overlap"}]
if {$feed ni {overlap centre}} {
  error "IR_FEED must be overlap or centre, not $feed"
}
set feed_size 1.6
set sources [open $report_dir/ir_sources.toml w]
foreach name $nets {
  set points {}
  foreach bump [dict get $bumps $name] {
    lassign $bump x y
    puts $layout [format "bump %s %.3f %.3f %.3f" $name $x $y $pad]
    foreach box $straps($name) {
      lassign $box x1 y1 x2 y2
      set left [expr {max($x1, $x - $pad / 2)}]
      set right [expr {min($x2, $x + $pad / 2)}]
      set bottom [expr {max($y1, $y - $pad / 2)}]
      set top [expr {min($y2, $y + $pad / 2)}]
      if {$right <= $left || $top <= $bottom} {
        continue
      }
      set middle_x [expr {($left + $right) / 2}]
      set count [expr {$feed eq "centre" ? 1 : max(1, int(floor(($top - $bottom) / $feed_size + 1e-6)))}]
      set first [expr {($bottom + $top) / 2 - ($count - 1) * $feed_size / 2}]
      for {set k 0} {$k < $count} {incr k} {
        lappend points [list $middle_x [expr {$first + $k * $feed_size}]]
      }
    }
  }
  set feeds($name) $points
  puts $sources "sources.$name = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"
  puts "ir_solve: $name bumps [llength [dict get $bumps $name]]: [dict get $bumps $name], [llength $points] feed points ($feed)"
}
close $sources
close $layout

# Solve each net at the scaled power, fed at the same points as sign-off
foreach name $nets {
  set volts [expr {$name eq "VSS" ? 0.0 : $supply}]
  set source_file $report_dir/ir_$name.vsrc
  set handle [open $source_file w]
  foreach point $feeds($name) {
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" {*}$point $feed_size $volts]
  }
  close $handle
  set_pdnsim_net_voltage -net $name -voltage $volts
  puts "ir_solve: solving $name"
  analyze_power_grid -net $name -vsrc $source_file -voltage_file $report_dir/ir_$name.voltage.csv
}
puts "ir_solve: done"
