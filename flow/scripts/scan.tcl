# Scan insertion

# Chain plan: domain, root clock and chain numbers of each group
set ::scan_plan {
  {TABLE core_clk 0 17}
  {AON core_clk 18 22}
  {AON tck 23 23}
}
set ::scan_chain_count 24
set ::scan_chain_limit 600
set ::scan_end_buffer BUFx4f_ASAP7_75t_L
set ::scan_script_dir [file dirname [file normalize [info script]]]

# Whether a cell is a flip-flop of the kit, and whether it is a scan flop
proc scan_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc scan_is_scan_flop {inst} {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

# Domain of a cell: the switched one when it belongs to the group of PD_TABLE
proc scan_domain {inst} {
  return [expr {[$inst getGroup] ne "NULL" ? "TABLE" : "AON"}]
}

# Centre of a cell or a port in microns
proc scan_location {object} {
  set box [$object getBBox]
  set dbu [[$object getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Port of a bit of a bus
proc scan_port {block bus bit} {
  return [$block findBTerm "$bus\[$bit\]"]
}

# Driver of a net: {port BTERM}, {pin ITERM} or {none}
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return none
}

# Sole signal input of a cell with one input and one output (a buffer or an inverter), else empty
proc scan_single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
}

# Root of a clock net and whether the path inverts it: {PORT INVERTED}, or {"" 0} when it reaches no port
proc scan_clock_source {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_memo($name)]} {
    return $::scan_clock_memo($name)
  }
  set result [list "" 0]
  set driver [scan_driver $net]
  if {[lindex $driver 0] eq "port"} {
    set result [list [[lindex $driver 1] getName] 0]
  } elseif {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    if {[string match ICG* $master] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set result [scan_clock_source [$clock_pin getNet]]
    } else {
      set input [scan_single_input $inst]
      if {$input ne "" && [$input getNet] ne "NULL"} {
        lassign [scan_clock_source [$input getNet]] root inverted
        set result [list $root [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  set ::scan_clock_memo($name) $result
  return $result
}

# Root clock of a flop and the edge that it samples on: {PORT rise|fall}
proc scan_flop_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return [list "" rise]
  }
  lassign [scan_clock_source [$pin getNet]] root inverted
  set falling [expr {[regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]] ^ $inverted}]
  return [list $root [expr {$falling ? "fall" : "rise"}]]
}

# First cell behind a net, passing buffers and inverters, or empty when a port or nothing drives it
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set input [scan_single_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL" || [scan_is_flop $inst]} {
      return $inst
    }
    set net [$input getNet]
  }
  return ""
}

# Flops kept out of the chains, with the reason for each
proc scan_exclusions {block} {
  array unset ::scan_clock_memo
  set excluded [dict create]
  set synchronizers 0
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set name [$inst getName]

    # Exclude falling-edge flops, since every chain shifts on the rising edge
    if {[lindex [scan_flop_clock $inst] 1] eq "fall"} {
      dict set excluded $name "samples on the falling edge of [lindex [scan_flop_clock $inst] 0]"
      continue
    }

    # Exclude a synchronizer's first stage: a flop of the synchronizer whose D comes from outside it
    set module [$inst getModule]
    if {$module eq "NULL" || ![regexp {^(sync_2ff|reset_sync)(\$|$)} [$module getName] -> kind]} {
      continue
    }
    incr synchronizers
    set data [$inst findITerm D]
    set source [expr {[$data getNet] eq "NULL" ? "" : [scan_source [$data getNet]]}]
    set inside [expr {$source ne "" && [scan_is_flop $source] && [$source getModule] eq $module}]
    if {!$inside} {
      dict set excluded $name "first stage of synchronizer $kind"
    }
  }
  if {$synchronizers == 0} {
    error "scan: no flop of a sync_2ff or reset_sync module found; the database has lost its hierarchy"
  }

  # Exclude the pwr_req register, which scan_mode holds at 1 through its next state
  set port [$block findBTerm pwr_req]
  set source [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "" : [scan_source [$port getNet]]}]
  if {$source eq "" || ![scan_is_flop $source]} {
    error "scan: pwr_req is not driven by a flop through buffers and inverters"
  }
  dict set excluded [$source getName] "drives pwr_req, which must stay at 1 in scan mode"
  return $excluded
}

# Plan group of a flop: {DOMAIN CLOCK}
proc scan_group_of {inst} {
  return [list [scan_domain $inst] [lindex [scan_flop_clock $inst] 0]]
}

# Swap every flop outside the exclusions for its scan twin, with SE on scan_en and SI left to the stitch.
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
proc scan_swap {block} {
  set start [clock milliseconds]
  set excluded [scan_exclusions $block]
  set enable [$block findBTerm scan_en]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    error "scan_swap: no scan_en port"
  }
  set enable_net [$enable getNet]
  set db [$block getDataBase]
  set domains_known [expr {[$block findRegion PD_TABLE] ne "NULL"}]

  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || [dict exists $excluded [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[scan_is_scan_flop $inst]} {
      error "scan_swap: $master [$inst getName] is a scan flop already"
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      error "scan_swap: $master [$inst getName] has no scan twin"
    }
    set root [lindex [scan_flop_clock $inst] 0]
    if {$root ni {core_clk tck}} {
      error "scan_swap: the clock of [$inst getName] reaches no clock port"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan_swap: the kit has no SDFHx${drive}_ASAP7_75t_$flavour"
    }

    # Rebuild the flop with its name, module, group, place and connections
    set name [$inst getName]
    set module [$inst getModule]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm isSpecial]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name 0 $module]
    foreach {pin net special} $connections {
      set iterm [$flop findITerm $pin]
      $iterm connect $net
      if {$special} {
        $iterm setSpecial
      }
    }
    [$flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    dict incr counts [expr {$domains_known ? "[scan_domain $flop] on $root" : "on $root"}]
  }

  puts "scan_swap: [llength [dict keys $excluded]] flops kept out of the chains"
  dict for {name reason} $excluded {
    puts [format "  %-60s %s" $name $reason]
  }
  dict for {group count} $counts {
    puts "scan_swap: $count flops $group swapped"
  }
  puts [format "scan_swap: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Split points {x y inst} into a number of parts whose sizes differ by one at most: cut across the
# longer side of the bounding box, or always across y when bands are asked for
proc scan_split {points parts bands} {
  if {$parts == 1} {
    return [list $points]
  }
  set first [expr {$parts / 2}]
  set count [llength $points]
  set share [expr {$count / $parts}]
  set first_count [expr {$first * $share + min($count % $parts, $first)}]

  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set across_x [expr {!$bands && [lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0]}]
  set sorted [lsort -real -index [expr {$across_x ? 0 : 1}] $points]
  return [concat [scan_split [lrange $sorted 0 $first_count-1] $first $bands] \
    [scan_split [lrange $sorted $first_count end] [expr {$parts - $first}] $bands]]
}

# Order a region serpentine in an even number of rows, so that the chain starts and ends on the
# left, where the ports and clamps are; the rows run from the end that gives the shorter legs
proc scan_order {points entry exit} {
  set count [llength $points]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]

  # Pick the row count that balances steps along a row against steps across it
  set rows [expr {max(2, 2 * round(sqrt($count * $height / (3.0 * $width)) / 2.0))}]
  set rows [expr {min($rows, max(2, $count - $count % 2))}]

  set sorted [lsort -real -index 1 $points]
  set best ""
  foreach direction {increasing decreasing} {
    set rows_in_order [expr {$direction eq "increasing" ? $sorted : [lreverse $sorted]}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set members [lrange $rows_in_order [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
      set members [lsort -real -index 0 $members]
      lappend order {*}[expr {$row % 2 ? [lreverse $members] : $members}]
    }
    if {![llength $order]} {
      continue
    }
    set legs [expr {[scan_distance $entry [lrange [lindex $order 0] 0 1]] + [scan_distance [lrange [lindex $order end] 0 1] $exit]}]
    if {$best eq "" || $legs < [lindex $best 0]} {
      set best [list $legs $order]
    }
  }
  return [lindex $best 1]
}

# Wire of a chain in microns: Manhattan steps from the scan_in port through the flops to the end
proc scan_wire {entry order exit} {
  set wire 0.0
  set previous $entry
  foreach point $order {
    set here [lrange $point 0 1]
    set wire [expr {$wire + [scan_distance $previous $here]}]
    set previous $here
  }
  return [expr {$wire + [scan_distance $previous $exit]}]
}

# Where chain K ends: the A pin of its scan_mode gate, in u_iso_scan for chains of the switched
# domain (the gates are also their isolation clamps) or in u_scan_gate for always-on chains (from
# the first one of the plan's always-on groups), which drives scan_out[K]
proc scan_chain_end {block chain} {
  set port [scan_port $block scan_out $chain]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set domain [lindex [scan_plan_group $chain] 0]
  if {$domain eq "AON"} {
    set name "u_scan_gate/g_gate\[[expr {$chain - [scan_first_chain AON]}]\].u_gate"
    set why "always-on chains end on the scan_mode gates of u_scan_gate"
  } else {
    set name "u_iso_scan/g_gate\[$chain\].u_gate"
    set why "chains of the switched domain end on the scan_mode gates of u_iso_scan"
  }
  set gate [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$gate eq "NULL"} {
    error "scan_stitch: no cell $name for scan_out\[$chain\]; $why"
  }
  set output [$gate findITerm Y]
  set reached [expr {[$output getNet] eq "NULL" ? "" : [scan_reached_ports [$output getNet]]}]
  if {"scan_out\[$chain\]" ni $reached} {
    error "scan_stitch: $name does not drive scan_out\[$chain\] (it reaches: $reached)"
  }
  return [list clamp [$gate findITerm A]]
}

# First chain number of a domain in the plan
proc scan_first_chain {domain} {
  set first ""
  foreach group $::scan_plan {
    if {[lindex $group 0] eq $domain && ($first eq "" || [lindex $group 2] < $first)} {
      set first [lindex $group 2]
    }
  }
  if {$first eq ""} {
    error "scan: the plan has no chain of domain $domain"
  }
  return $first
}

# Plan group of a chain number: {DOMAIN CLOCK}
proc scan_plan_group {chain} {
  foreach group $::scan_plan {
    lassign $group domain clock first last
    if {$chain >= $first && $chain <= $last} {
      return [list $domain $clock]
    }
  }
  error "scan: chain $chain is in no group of the plan"
}

# Whether a net is held at a constant by a tie cell, or has no driver
proc scan_tied {net} {
  set driver [scan_driver $net]
  return [expr {[lindex $driver 0] eq "none" || ([lindex $driver 0] eq "pin"
    && [string match TIE* [[[[lindex $driver 1] getInst] getMaster] getName]])}]
}

# Remove a tie cell whose output no longer drives anything, and its net
proc scan_drop_unused_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return 1
}

# Ports reached from a net through buffers and the A pin of AND clamps. Hold repair strings
# more than 8 buffers on some scan paths after global route (r10), so walks go 64 cells deep.
proc scan_reached_ports {net} {
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set passes [expr {[regexp {^(BUF|HB)} $master] || ([string match AND2* $master] && [[$iterm getMTerm] getName] eq "A")}]
        if {!$passes} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $ports
}

# Buffer a chain's end next to its last flop, so that the wire to the clamp or the port loads no
# functional net; the buffer takes the last flop's domain
proc scan_end_buffer {block chain net flop} {
  set master [[$block getDataBase] findMaster $::scan_end_buffer]
  set buffer [odb::dbInst_create $block $master "scan_end_buffer_$chain"]
  set output [odb::dbNet_create $block "scan_end_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  if {[$flop isPlaced]} {
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  return $output
}

# Put a buffer at each scan port that meets logic directly, as every other port has one (the
# electrical check of r13_whole found scan_in[19] and [22] on a flop's SI and scan_out[0] to [17]
# on their isolation clamps); the buffer stands inside the core at the port and joins the domain of
# what it drives when cells are assigned
proc scan_port_buffers {block} {
  set master [[$block getDataBase] findMaster $::scan_end_buffer]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan_port_buffers: $name is not connected"
    }
    set iterms [$net getITerms]
    set buffered 0
    if {[llength $iterms] == 1} {
      set buffered [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
    }
    if {$buffered || [llength $iterms] == 0} {
      continue
    }
    # The port keeps its net, whose name is the port's: the cells move to a new inner net. Moving
    # an output port to a new net instead left its old net, still named scan_out[N], on the
    # buffer's input, and the written netlist joined the two into a loop (r18's sign-off).
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_${direction}_$bit"]
    set inner [odb::dbNet_create $block "scan_port_${direction}_$bit"]
    move_iterms $iterms $inner
    if {$direction eq "in"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "scan port buffers added: $added"
}

# Stitch the chains by location: split each group's scan flops into regions, one chain each, order
# each region serpentine and connect scan_in, the flops' SI and QN, and through a buffer the chain's end
proc scan_stitch {block} {
  set start [clock milliseconds]
  if {[info procs remember_cells] eq ""} {
    source [file join $::scan_script_dir domains.tcl]
  }
  set excluded [scan_exclusions $block]

  # Sort the scan flops into the plan's groups
  set members [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst] || [dict exists $excluded [$inst getName]]} {
      continue
    }
    if {![scan_is_scan_flop $inst]} {
      lappend strays "[$inst getName] ([[$inst getMaster] getName]) was not swapped"
      continue
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch: SI of [$inst getName] is connected already; stitch a database once"
    }
    dict lappend members [scan_group_of $inst] [list {*}[scan_location $inst] $inst]
  }
  foreach group [dict keys $members] {
    if {[lsearch -exact [lmap entry $::scan_plan {lrange $entry 0 1}] $group] < 0} {
      lappend strays "[llength [dict get $members $group]] flops of [lindex $group 0] on [lindex $group 1] fit no chain group"
    }
  }
  if {[llength $strays]} {
    error "scan_stitch: [join [lrange $strays 0 9] {; }]"
  }

  set report {}
  remember_cells $block
  foreach entry $::scan_plan {
    lassign $entry domain clock first last
    set chains [expr {$last - $first + 1}]
    set points [expr {[dict exists $members [list $domain $clock]] ? [dict get $members [list $domain $clock]] : {}}]
    if {[llength $points] > $chains * $::scan_chain_limit} {
      error "scan_stitch: [llength $points] flops of $domain on $clock exceed $chains chains of $::scan_chain_limit"
    }
    if {[llength $points] < $chains} {
      error "scan_stitch: [llength $points] flops of $domain on $clock are too few for $chains chains"
    }

    # Ends of each chain of the group, in the order of their scan_in ports along the edge
    set numbers {}
    for {set chain $first} {$chain <= $last} {incr chain} {
      set port [scan_port $block scan_in $chain]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\]"
      }
      set ends($chain) [scan_chain_end $block $chain]
      lappend numbers [list $chain [lindex [scan_location $port] 1]]
    }
    set numbers [lmap number [lsort -real -index 1 $numbers] {lindex $number 0}]

    # Cut the group into regions both ways, and keep the cut with the shorter total wire
    set best ""
    set totals [dict create]
    foreach bands {0 1} {
      set regions {}
      foreach region [scan_split $points $chains $bands] {
        set middle [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 1}]] / [llength $region]}]
        lappend regions [list $middle $region]
      }
      set regions [lmap region [lsort -real -index 0 $regions] {lindex $region 1}]
      set plan {}
      set total 0.0
      foreach chain $numbers region $regions {
        set entry_point [scan_location [scan_port $block scan_in $chain]]
        lassign $ends($chain) kind object
        set exit_point [scan_location [expr {$kind eq "port" ? $object : [$object getInst]}]]
        set order [scan_order $region $entry_point $exit_point]
        set wire [scan_wire $entry_point $order $exit_point]
        set total [expr {$total + $wire}]
        set legs [list [scan_distance $entry_point [lrange [lindex $order 0] 0 1]] \
          [scan_distance [lrange [lindex $order end] 0 1] $exit_point]]
        lappend plan [list $chain $order $wire $legs]
      }
      set cut [expr {$bands ? "bands" : "blocks"}]
      dict set totals $cut $total
      if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $plan $cut]
      }
    }
    puts [format "scan_stitch: %s on %s cut into %s (%.0f um of chain wire; blocks %.0f um, bands %.0f um)" \
      $domain $clock [lindex $best 2] [lindex $best 0] [dict get $totals blocks] [dict get $totals bands]]

    # Connect scan_in to the first SI, each QN to the next SI, and the last QN to the chain's end
    foreach item [lindex $best 1] {
      lassign $item chain order wire legs
      set net [[scan_port $block scan_in $chain] getNet]
      foreach point $order {
        set flop [lindex $point 2]
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
          $output connect $net
        }
      }
      lassign $ends($chain) kind object
      set tie [$object getNet]
      if {$tie ne "NULL" && ![scan_tied $tie]} {
        error "scan_stitch: [expr {$kind eq "clamp" ? "A of [[$object getInst] getName]" : "scan_out\[$chain\]"}] is driven, not tied"
      }
      $object connect [scan_end_buffer $block $chain $net $flop]
      if {$tie ne "NULL"} {
        scan_drop_unused_tie $tie
      }
      lappend report [list $chain $domain $clock [llength $order] $wire {*}$legs]
    }
  }
  scan_port_buffers $block

  assign_added_cells $block

  # Report
  puts "scan_stitch: chain  flops  clock     domain  wire (um)  from scan_in  to the end"
  foreach line [lsort -integer -index 0 $report] {
    lassign $line chain domain clock length wire entry_leg exit_leg
    puts [format "scan_stitch: %5d  %5d  %-8s  %-6s  %9.0f  %12.0f  %10.0f" $chain $length $clock $domain $wire $entry_leg $exit_leg]
  }
  puts [format "scan_stitch: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Scan flops that a net leads to through buffers: the SI loads on it or behind its buffers
proc scan_next_flops {net} {
  set flops {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] && ![llength $flops]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [scan_is_scan_flop $inst]} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Chains as stitched: for each scan_in port in order, the flops reached from it through SI and QN
proc scan_chains {block} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set port [scan_port $block scan_in $chain]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set seen [dict create]
    while {$net ne "NULL"} {
      set next [lindex [scan_next_flops $net] 0]
      if {$next eq "" || [dict exists $seen [$next getName]]} {
        break
      }
      dict set seen [$next getName] 1
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}
