# Threshold swaps on a routed design

# A faster flavour goes on the cells of late paths, a slower one on the cells of early paths. The
# flavours share their layout, so the wires stay as they are.

# The master of the same cell in another flavour (L, R or SL), or NULL
proc flavour_master {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> base own]} {
    return NULL
  }
  if {$own eq $flavour} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$flavour]
}

# Flavours from slow to fast
set ::flavours {R L SL}

# Instances on the data part of a path end's path: no clock cells, no macros
proc path_instances {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      continue
    }
    if {[$iterm isOutputSignal] || [is_register [$inst getMaster]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}

# One step faster (direction 1) or slower (-1) for each of the instances; returns
# {instance old_master} pairs of the swaps made
proc swap_step {block names direction} {
  set swaps {}
  foreach name $names {
    if {1} {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> own]} {
        continue
      }
      set index [expr {[lsearch $::flavours $own] + $direction}]
      if {$index < 0 || $index >= [llength $::flavours]} {
        continue
      }
      set other [flavour_master $master [lindex $::flavours $index]]
      if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $other
      lappend swaps [list $name [$master getName]]
    }
  }
  return $swaps
}

proc undo_swaps {block swaps} {
  set db [ord::get_db]
  foreach swap [lreverse $swaps] {
    lassign $swap name master
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
}

proc worst {scene side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
}

# Paths at a scene under a slack in ps (the libraries' time unit, in which find_timing_paths
# takes it), worst first, at most count: their number and the instances on them. The path ends
# live only until the next timing query, so their instances are taken at once. Run r19's ECO
# passed the slack in seconds, which made every margin 0 ps, and gave count for the number.
proc failing_paths {scene side limit count} {
  set ends [find_timing_paths -path_delay $side -scenes [sta::find_scene $scene] -group_path_count $count \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  set names {}
  foreach path_end $ends {
    lappend names {*}[path_instances $path_end]
  }
  return [list [llength $ends] [lsort -unique $names]]
}

# Rounds of swaps: for setup, faster flavours on the paths under the margin at the slow corner,
# each round kept only where hold at both corners stays at or above the floor (or no worse than
# it was); for hold, slower flavours on the paths under the margin at either corner, each
# round kept only where setup at the slow corner stays at or above the floor. Returns the
# number of swaps kept.
proc swap_rounds {block check margin floor rounds} {
  if {$check eq "setup"} {
    lassign {max 1} side direction
    set scenes slow
  } else {
    lassign {min -1} side direction
    set scenes {fast slow}
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    set names {}
    foreach scene $scenes {
      lassign [failing_paths $scene $side $margin 500] scene_count scene_names
      incr count $scene_count
      lappend names {*}$scene_names
    }
    set names [lsort -unique $names]
    if {$count == 0} {
      break
    }
    set before [list [worst slow max] [expr {min([worst fast min], [worst slow min])}]]
    set swaps [swap_step $block $names $direction]
    if {[llength $swaps] == 0} {
      puts "$check round $round: no cell left to swap on $count paths"
      break
    }
    set after [list [worst slow max] [expr {min([worst fast min], [worst slow min])}]]
    # Own check first, the other second
    set own [expr {$check eq "setup" ? 0 : 1}]
    set other [expr {1 - $own}]
    set kept [expr {[lindex $after $own] >= [lindex $before $own]
      && [lindex $after $other] >= min($floor, [lindex $before $other])}]
    set line [format "%s round %d: %d paths, %d swaps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $check $round \
      $count [llength $swaps] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
    if {!$kept} {
      undo_swaps $block $swaps
      puts "$line: undone"
      break
    }
    incr total [llength $swaps]
    puts $line
  }
  return $total
}
