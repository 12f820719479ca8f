# Back-end stage setup and shared procedures

# Fast corner beside the slow one that setup.tcl loads
if {$corner ne "SS"} {
  error "the back-end stages load the fast corner themselves: run them with FLOW_CORNER unset or SS"
}
set slow_libs {}
set fast_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    set slow [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    set fast [string map {_SS_ _FF_} $slow]
    read_liberty $fast
    lappend slow_libs $slow
    lappend fast_libs $fast
  }
}
foreach memory $memory_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$memory.lib
  lappend fast_libs $platform_dir/lib/NLDM/$memory.lib
}
define_scene slow -mode default -liberty $slow_libs
define_scene fast -mode default -liberty $fast_libs

# Slack at the slow corner for setup, and at the fast and the slow one for hold
proc report_stage {stage} {
  global build_dir
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  # Pins over their slew limit at either corner: r19's sign-off found 10 at SS and 18 at FF, on
  # nets that this report did not show
  set line [format "%-22s setup WNS %8.1f ps TNS %11.1f ps   hold WNS %7.1f ps TNS %9.1f ps   slow hold WNS %7.1f ps   slew misses %d" $stage \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e12}] [sta::max_slew_violation_count]]
  puts $line
  set file [open $build_dir/reports/backend_timing.txt a]
  puts $file $line
  close $file
}

# Hold guard band for the registers that capture from an input port
#
# On r13's routed database sign-off read hold on input paths up to 26 ps worse than the flow did:
# an input's budget counts from one reference register's early clock arrival, and sign-off's
# extraction and derates put it earlier than the flow's two-corner session does (m_axis_tready into
# the egress registers: flow +9.7 ps, sign-off -16.6 ps at FF). The flow's own hold, at FF and at
# SS, agreed with sign-off's everywhere else. The registers that an input reaches through logic
# alone therefore get a larger hold uncertainty on their clock pins: the clocks' own 8 ps
# (constraints/clocks.sdc) plus the guard band. A pin's uncertainty replaces the clock's for the
# paths that end there, for setup too: set for hold alone, it left those paths with no setup
# uncertainty, 30 ps short (ECO trial t23 on r18's routed database: setup -17.2 ps before the
# guard band and -2.6 ps after it; r18's worst path at sign-off, m_axis_tready into the egress
# registers, is such a path), so the clocks' 30 ps of setup uncertainty is set on the pins again.
proc guard_input_hold {block guard} {
  set clock_pins [dict create]
  foreach name [dict keys [port_registers $block INPUT]] {
    if {[[$block findInst $name] findITerm CLK] ne "NULL"} {
      dict set clock_pins $name/CLK 1
    }
  }
  # One name at a time: get_pins reads a list of escaped names as one pattern
  set pins {}
  foreach name [dict keys $clock_pins] {
    lappend pins {*}[get_pins $name]
  }
  set_clock_uncertainty -hold [expr {8 + $guard}] $pins
  set_clock_uncertainty -setup 30 $pins
  puts "hold guard band of $guard ps on [llength $pins] registers that capture from inputs"
}

# Registers on port paths: those that an input reaches (INPUT) and those that reach an output
# (OUTPUT), through logic alone. Returns a dict of instance names. The scan chains' first and last
# flops count, as in sign-off's port skew check (r18: the end of switched chain 7, set bank 1's
# sample_tag[3], was the latest port register); scan_en and scan_mode, which every mode holds by
# case analysis, and the clocks and the TAP's ports do not.
proc port_registers {block {directions {INPUT OUTPUT}}} {
  set found [dict create]
  foreach direction $directions {
    set frontier {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [regexp {^(core_clk|tck|scan_en$|scan_mode$|tap_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      lappend frontier [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[is_register $master]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial]} {
              continue
            }
            if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# Clock arrival of each core_clk register at the slow corner against their mean, in ps, by the
# register's instance name in the database. Arrivals are the midpoints of early and late, as in
# the SDC's port budgets (mean_clock_arrival).
proc clock_offsets {} {
  lassign [::clock_arrival::measure core_clk] name arrivals means
  set mean [expr {[dict get $means slow] * 1e12}]
  set offsets [dict create]
  dict for {pin corners} $arrivals {
    if {[dict exists $corners slow] && ![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL"} {
      dict set offsets [[$iterm getInst] getName] [expr {[dict get $corners slow] * 1e12 - $mean}]
    }
  }
  return $offsets
}

# Delay the leaf clock buffers of port registers that are clocked too early
#
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival at each
# corner. On r13 the ingress pocket's registers were clocked up to 63.5 ps before the mean at SS
# (120 of 644 port registers over), since the always-on tree is balanced against the gated table
# branch as a whole and not pocket by pocket. Each leaf buffer that clocks a port register more
# than $early ps before the slow corner's mean gets one or more clock buffers ahead of its input,
# as many as bring its earliest port register to about $early ps before the mean without taking
# its latest register past $late ps after it. Arrivals are the midpoints of early and late, as in
# the SDC's port budgets (mean_clock_arrival).
proc delay_early_port_clocks {block early late} {
  global dbu
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  # Delay of one such buffer driving one leaf buffer at SS, from r13's tree (16.6 to 17.5 ps)
  set step 17.0
  set registers [port_registers $block]
  set offsets [clock_offsets]
  # Leaf buffers and the offsets of their port registers and of all their registers
  set leaves [dict create]
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $offsets $name]} {
      continue
    }
    set offset [dict get $offsets $name]
    if {$offset >= -$early} {
      continue
    }
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [[$driver getInst] getName]
    if {![dict exists $leaves $leaf] || $offset < [dict get $leaves $leaf]} {
      dict set leaves $leaf $offset
    }
  }
  set added 0
  dict for {leaf earliest} $leaves {
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      puts "leaf $leaf has no input A: left as it is"
      continue
    }
    # Latest register on this leaf
    set latest -1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set sink [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $offsets $sink]} {
        set latest [expr {max($latest, [dict get $offsets $sink])}]
      }
    }
    set count [expr {int(ceil((-$early - $earliest) / $step))}]
    set count [expr {min($count, int(floor(($late - $latest) / $step)))}]
    if {$count < 1} {
      puts [format "leaf %s: earliest port register %.1f ps, latest register %.1f ps: no room" $leaf $earliest $latest]
      continue
    }
    set location [$inst getLocation]
    for {set i 0} {$i < $count} {incr i} {
      set parent [$input getNet]
      set buffer_name "clkdelay_${added}_port"
      set net_name "clknet_delay_${added}_port"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "leaf %s: earliest port register %.1f ps, latest register %.1f ps: %d buffer(s) ahead" $leaf $earliest $latest $count]
  }
  puts "clock buffers added ahead of early port leaves: $added"
}

# Move port registers that are clocked too late to an earlier leaf of the same tree nearby
#
# Sign-off's port skew check failed on r18 at 64.1 ps at SS against 50 with four port registers
# late, the ends of switched scan chains in set bank 1, which the flow did not count as port
# registers then and whose leaves run late. delay_early_port_clocks only delays early leaves, so
# each port register more than $late ps after the slow corner's mean moves to the leaf buffer
# within $reach um whose registers' mean arrival lies nearest the mean, when that one is at least
# 10 ps earlier than its own. A leaf net is named clknet_leaf_N_ROOT by the tree builder; only
# leaves of the same ROOT serve, so that a gated register stays behind its gate.
proc advance_late_port_clocks {block late reach} {
  set registers [port_registers $block]
  set offsets [clock_offsets]
  # Leaves by root: net, driver centre and the mean offset of their registers
  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set sink [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $offsets $sink]} {
        set sum [expr {$sum + [dict get $offsets $sink]}]
        incr count
      }
    }
    if {$count > 0} {
      dict lappend leaves $root [list $net {*}[center_of [$driver getInst]] [expr {$sum / $count}]]
    }
  }
  set moved 0
  foreach name [dict keys $registers] {
    if {![dict exists $offsets $name] || [dict get $offsets $name] <= $late} {
      continue
    }
    set offset [dict get $offsets $name]
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^clknet_leaf_\d+_(.+)$} [[$clock getNet] getName] -> root]} {
      puts [format "%s: %.1f ps after the mean, not on a leaf net: left as it is" $name $offset]
      continue
    }
    lassign [center_of $inst] x y
    set best ""
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net lx ly leaf_offset
      if {abs($x - $lx) + abs($y - $ly) > $reach || $leaf_offset > $offset - 10} {
        continue
      }
      if {$best eq "" || abs($leaf_offset) < abs([lindex $best 1])} {
        set best [list $net $leaf_offset]
      }
    }
    if {$best eq ""} {
      puts [format "%s: %.1f ps after the mean, no earlier leaf within %d um" $name $offset $reach]
      continue
    }
    lassign $best net leaf_offset
    lappend ::eco_nets [$clock getNet] $net
    $clock disconnect
    $clock connect $net
    incr moved
    puts [format "%s: %.1f ps after the mean, moved to %s (its registers at %.1f ps)" $name $offset [$net getName] $leaf_offset]
  }
  puts "late port registers moved to an earlier leaf: $moved"
}

# Feed the leaves of a pocket from the clock's trunk where it passes the pocket
#
# The move into the domains takes the always-on tree's branch buffers above the left pocket down to
# the bottom strip, and the pocket's leaves then hang on up to 140 um of wire from x = 93 um: they
# ran 52 to 65 ps after the mean, over the port skew limit of 50 ps, with no earlier leaf nearby.
# The trunk from the clock port passes through the pocket some 250 ps before the mean, so each leaf
# buffer in the pocket is fed from the last trunk net within $reach um of it, through a chain of the
# tree's buffers as long as brings the pocket's registers nearest the mean at both corners. A chain
# of cells scales with the tree from corner to corner, where a long wire from an earlier branch
# would leave the pocket late at FF.
proc feed_pocket_leaves {block pocket_name master reach} {
  set box ""
  foreach pocket [[odb::dbStringProperty_find $block pockets] getValue] {
    if {[lindex $pocket 0] eq $pocket_name} {
      set box [lrange $pocket 1 4]
    }
  }
  if {$box eq ""} {
    error "feed_pocket_leaves: the floorplan has no $pocket_name pocket"
  }
  lassign $box x1 y1 x2 y2

  # Leaf buffers of the always-on tree in the pocket, and their registers
  set leaves {}
  set registers [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_core_clk_regs$} [$net getName]] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    if {![inside_point {*}[center_of $inst] [list $box]]} {
      continue
    }
    lappend leaves $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set registers [[$iterm getInst] getName] 1
      }
    }
  }
  if {![llength $leaves]} {
    error "feed_pocket_leaves: no leaf of core_clk_regs in the $pocket_name pocket"
  }

  # Walk up from a leaf towards the port to the first net that is driven within reach of the pocket
  set leaf_input [[lindex $leaves 0] findITerm A]
  set tap ""
  set net [$leaf_input getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    lassign [center_of $driver] x y
    if {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2) <= $reach} {
      set tap $net
      break
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$tap eq "" || $tap eq [$leaf_input getNet]} {
    puts "$pocket_name pocket: no earlier trunk net within $reach um, its [llength $leaves] leaves stay"
    return
  }
  set tap_driver [$tap getFirstOutput]
  set tap_pin [get_pins [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]]

  # First chain length from the tree's delay per buffer at the slow corner (about 17 ps)
  set leaf_pin [get_pins [[lindex $leaves 0] getName]/A]
  lassign [pocket_clock_timing $registers $leaf_pin] offsets leaf_arrivals
  set tap_arrivals [lindex [pocket_clock_timing {} $tap_pin] 1]
  set count [expr {max(1, round(([dict get $leaf_arrivals slow] - [dict get $tap_arrivals slow] - [dict get $offsets slow]) / 17.0))}]
  puts [format "%s pocket: %d leaves, %d registers at %+.1f ps (slow) and %+.1f ps (fast) from the mean, tap %s" $pocket_name \
    [llength $leaves] [dict size $registers] [dict get $offsets slow] [dict get $offsets fast] [$tap getName]]

  # Try chain lengths, each next one from the delay per buffer that the last one measured, and keep the best
  set best ""
  for {set round 0} {$round < 3} {incr round} {
    set end [chain_pocket_leaves $block $tap $leaves $master $count]
    set built $count
    estimate_parasitics -placement
    set end_pin [get_pins [[[$end getFirstOutput] getInst] getName]/Y]
    lassign [pocket_clock_timing $registers $end_pin] offsets end_arrivals
    set worst [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
    puts [format "%s pocket: chain of %d, registers at %+.1f ps (slow) and %+.1f ps (fast) from the mean" $pocket_name \
      $count [dict get $offsets slow] [dict get $offsets fast]]
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $count]
    }
    set next $count
    set next_worst $worst
    for {set change [expr {1 - $count}]} {$change <= 10} {incr change} {
      set estimate 0.0
      foreach corner {slow fast} {
        set step [expr {([dict get $end_arrivals $corner] - [dict get $tap_arrivals $corner]) / $count}]
        set estimate [expr {max($estimate, abs([dict get $offsets $corner] + $change * $step))}]
      }
      if {$estimate < $next_worst} {
        set next [expr {$count + $change}]
        set next_worst $estimate
      }
    }
    if {$next == $count} {
      break
    }
    set count $next
  }
  if {[lindex $best 1] != $built} {
    chain_pocket_leaves $block $tap $leaves $master [lindex $best 1]
    estimate_parasitics -placement
  }
  puts "$pocket_name pocket: [llength $leaves] leaves fed from [$tap getName] through [lindex $best 1] buffers"
}

# Mean offset of some registers' clock arrival from the mean of core_clk, and the clock's
# arrival at a pin, each a dict by corner in ps
proc pocket_clock_timing {registers pin} {
  lassign [::clock_arrival::measure core_clk] name arrivals means
  set sums [dict create]
  set count 0
  dict for {clock_pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $clock_pin]
    if {$iterm eq "NULL" || ![dict exists $registers [[$iterm getInst] getName]]} {
      continue
    }
    incr count
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time - [dict get $means $corner]}]
    }
  }
  set offsets [dict map {corner sum} $sums {expr {$sum / $count * 1e12}}]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise] core_clk]
  return [list $offsets [dict map {corner time} $arrivals {expr {$time * 1e12}}]]
}

# Feed leaf buffers from a net through a chain of buffers beside the net's driver, in place of an
# earlier chain; returns the net that feeds the leaves
proc chain_pocket_leaves {block tap leaves master count} {
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match pocket_clock_buffer_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^pocket_clock_\d+$} [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set location [[[$tap getFirstOutput] getInst] getLocation]
  set net $tap
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master pocket_clock_buffer_$i]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block pocket_clock_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach leaf $leaves {
    [$leaf findITerm A] connect $net
  }
  return $net
}

# Move registers that sit far from their leaf clock buffer to the nearest leaf of the same tree
#
# On r13 two registers were clocked from leaves 70 and 100 um away (bank 2's data_pin[43] from a
# leaf among lane 3's registers, the loader's matrix0[518] likewise), and their clock pins had 72.7
# and 62.6 ps of slew at TT against sign-off's 60 ps. A leaf net is named clknet_leaf_N_ROOT by
# the tree builder; a register more than $reach um from its leaf buffer moves to the nearest
# leaf buffer with the same ROOT, when that one is nearer by half.
proc reattach_far_clock_sinks {block reach} {
  global dbu
  set drivers [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend drivers $root [list $net {*}[center_of [$driver getInst]]]
    }
  }
  set moved 0
  dict for {root leaves} $drivers {
    foreach leaf $leaves {
      lassign $leaf net lx ly
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_register [$inst getMaster]]} {
          continue
        }
        lassign [center_of $inst] x y
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance <= $reach} {
          continue
        }
        set best ""
        foreach other $leaves {
          lassign $other other_net ox oy
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$best eq "" || $d < [lindex $best 1]} {
            set best [list $other_net $d]
          }
        }
        lassign $best other_net other_distance
        if {$other_distance < $distance / 2} {
          $iterm disconnect
          $iterm connect $other_net
          lappend ::eco_nets $net $other_net
          incr moved
          puts [format "%s: leaf %s at %.1f um replaced by %s at %.1f um" [$inst getName] [$net getName] $distance \
            [$other_net getName] $other_distance]
        }
      }
    }
  }
  puts "registers moved to a nearer leaf: $moved"
}

# Centre of an instance in microns
proc center_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nearest point to (x, y) outside all boxes, inside the core and off the notch, or inside one of the boxes
proc nearest_point {x y boxes outside} {
  global block dbu
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set step 0.6
  set best ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set cx [expr {min(max($x, $x1), $x2)}]
    set cy [expr {min(max($y, $y1), $y2)}]
    if {$outside} {
      set points [list [list [expr {$x1 - $step}] $cy] [list [expr {$x2 + $step}] $cy] \
        [list $cx [expr {$y1 - $step}]] [list $cx [expr {$y2 + $step}]]]
    } else {
      set points [list [list [expr {min(max($x, $x1 + $step), $x2 - $step)}] [expr {min(max($y, $y1 + $step), $y2 - $step)}]]]
    }
    foreach point $points {
      lassign $point px py
      if {$outside && [inside_point $px $py $boxes]} {
        continue
      }
      if {![inside_point $px $py [list $core_box]] || [inside_point $px $py $blocked]} {
        continue
      }
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  return [lrange $best 1 2]
}

# Move each cell added since remember_cells into the rows of its domain, where the legalizer finds them:
# tree and repair commands drop always-on cells inside the switched region and the reverse
proc move_into_domains {block} {
  global dbu
  set table_boxes [region_boxes $block]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $::known_cells [$inst getName]] || [physical_only $inst]} {
      continue
    }
    lassign [center_of $inst] x y
    set in_table [expr {[$inst getGroup] ne "NULL"}]

    # A cell beside a port can lie outside the core, where no row of either domain is
    if {[inside_point $x $y [list $core_box]] && [inside_point $x $y $table_boxes] == $in_table} {
      continue
    }
    set point [nearest_point $x $y $table_boxes [expr {!$in_table}]]
    if {$point eq ""} {
      continue
    }
    lassign $point px py
    set box [$inst getBBox]
    $inst setLocation [expr {round($px * $dbu - [$box getDX] / 2.0)}] [expr {round($py * $dbu - [$box getDY] / 2.0)}]
    incr moved
  }
  puts "moved $moved added cells into the rows of their domains"
}

# Legalize. Where hold buffers crowd the SRAM pins, the default reach of 27 um can fall short:
# try again reaching further, and keep the database for a look when that fails too.
proc legalize {block stage} {
  global build_dir
  if {![catch {detailed_placement} error]} {
    return
  }
  puts "legalization failed within the default reach: $error"
  if {[catch {detailed_placement -max_displacement {60 40}} error]} {
    write_db $build_dir/${stage}_failed.odb
    error "legalization failed, database in ${stage}_failed.odb: $error"
  }
}

# Whether a master is a buffer, an inverter or a delay cell
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Whether a master is a flop, a latch or a clock gate
proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# Buffers that the isolation enables and the bypass pass through. An isolation enable runs from
# its register through the gates and inverters of the top and the isolation wrappers to the clamps;
# the bypass path is followed upstream from its inputs and downstream from its outputs through buffers.
proc protected_buffers {block} {
  set found [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^isolate_(ingress|egress|left)} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] isolation down]
        }
      }
    }
    if {[string match u_bypass_path/* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          lappend queue [list $net bypass [expr {[$iterm isOutputSignal] ? "down" : "up"}]]
        }
      }
    }
  }
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net kind direction
    if {[dict exists $visited "$direction,[$net getName]"]} {
      continue
    }
    dict set visited "$direction,[$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      set buffer [is_buffer [$inst getMaster]]
      if {$direction eq "up" && (![$iterm isOutputSignal] || !$buffer)} {
        continue
      }
      if {$direction eq "down" && [$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "down" && !$buffer && ($kind eq "bypass" || [string match u_iso_*/g_clamp* $name] || [string match u_iso_scan/g_gate* $name]
        || [is_register [$inst getMaster]] || ![regexp {^(u_iso_[a-z]+/)?[^/]+$} $name])} {
        continue
      }
      if {$buffer} {
        dict set found $name $kind
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial]} {
          continue
        }
        if {$direction eq "down" && [$other isOutputSignal]} {
          lappend queue [list $other_net $kind down]
        }
        if {$direction eq "up" && [$other isInputSignal]} {
          lappend queue [list $other_net $kind up]
        }
      }
    }
  }
  return $found
}

# Report the buffers on the isolation enables and the bypass, with the ones inside the switched region
proc check_protected_nets {block original_cells report} {
  set table_boxes [region_boxes $block]
  set counts [dict create isolation 0 bypass 0 inside 0 added 0]
  set lines {}
  dict for {name kind} [protected_buffers $block] {
    set inst [$block findInst $name]
    dict incr counts $kind
    lassign [center_of $inst] x y
    set inside [inside_point $x $y $table_boxes]
    set added [expr {![dict exists $original_cells $name]}]
    dict incr counts added $added
    dict incr counts inside $inside
    lappend lines [format "%-9s %-8s %-5s %9.3f %9.3f %-22s %s" $kind [expr {$inside ? "SWITCHED" : "aon"}] \
      [expr {$added ? "added" : "kept"}] $x $y [[$inst getMaster] getName] $name]
  }
  set summary "buffers on the isolation enables: [dict get $counts isolation], on the bypass: [dict get $counts bypass]\
 ([dict get $counts added] added by this stage); inside the switched region: [dict get $counts inside]"
  puts $summary
  set file [open $report w]
  puts $file $summary
  puts $file [join [lsort $lines] \n]
  close $file
  return [dict get $counts inside]
}
