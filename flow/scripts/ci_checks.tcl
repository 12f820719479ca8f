# Flow checks on the placed design

source [file join [file dirname [info script]] stage.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_1_global_place.odb"}]
set mode $::env(CHECK_MODE)
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$project_dir/constraints"}]
open_stage $database
set failures {}
puts "checking $mode on $database"

# Constraints of one mode: each name matches, and every endpoint is constrained
proc check_constraints {mode} {
  global sdc_dir failures
  set result [with_output_to_variable messages [list read_sdc $sdc_dir/$mode.sdc]]
  puts $messages
  if {$result ne ""} {
    lappend failures "$mode: reading the constraints failed: $result"
  }
  set unmatched [regexp -all -inline -line {^.*(not found|matches no|no match).*$} $messages]
  if {[llength $unmatched] > 0} {
    lappend failures "$mode: [llength $unmatched] constraints match nothing"
  }
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set lines [regexp -all -inline -line {^.*\S.*$} $report]

  # In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so
  # the gated registers stay untimed here; sign-off times them
  if {$mode eq "shift"} {
    set gated [gated_instances [ord::get_db_block]]
    set kept {}
    set skipped 0
    foreach line $lines {
      if {[regexp {^\s+(\S+)/[^/\s]+$} $line -> inst] && [dict exists $gated $inst]} {
        incr skipped
      } elseif {[regexp {^\s+(\S+)$} $line -> port] && [port_behind_gate $port $gated]} {
        incr skipped
      } elseif {![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        lappend kept $line
      }
    }
    puts "$skipped endpoints behind clock gates left to sign-off"
    set lines $kept
  }
  puts "check_setup: [llength $lines] lines"
  puts [join [lrange $lines 0 40] "\n"]
  if {[llength $lines] > 0} {
    lappend failures "$mode: check_setup finds unconstrained or unclocked items"
  }
}

# Whether an output port is driven, through buffers and the data input of an isolation clamp,
# by a register behind a clock gate: the switched chains' scan outputs in shift mode
proc port_behind_gate {port gated} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $gated [string map {\\ ""} [$driver getName]]]} {
      return 1
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set input [$driver findITerm A]
    } elseif {[regexp {^AND2} $master] && [string match *u_iso_scan/* [$driver getName]]} {
      set input [$driver findITerm A]
    } else {
      return 0
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Instances clocked through a clock gate, past any clock buffers
proc gated_instances {block} {
  set found [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict set found [string map {\\ ""} [$inst getName]] 1
      }
    }
  }
  return $found
}

# Macros: placed and fixed, inside the die and out of the notch, on the grid, upright or mirrored, apart
proc check_macros {block} {
  global failures
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "macro $name lies outside the die"
    }
    if {$notch ne "" && [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
      lappend failures "macro $name enters the notch"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend failures "macro $name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend failures "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "[llength $boxes] macros checked"
  if {[llength $boxes] != 12} {
    lappend failures "found [llength $boxes] macros, expected 12"
  }
}

# Supplies: every supply pin on its domain's net, and each net's grid connected
proc check_supplies {block} {
  global failures
  set table_boxes [region_boxes $block]
  set unconnected 0
  set wrong 0
  foreach inst [$block getInsts] {
    set table [cell_in_table $inst $table_boxes]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr unconnected
        continue
      }
      set expected [expr {$type eq "GROUND" ? "VSS" : ($table ? "VDD_SW" : "VDD")}]
      if {[$net getName] ne $expected} {
        incr wrong
      }
    }
  }
  puts "$unconnected unconnected supply pins, $wrong on the wrong supply"
  if {$unconnected > 0 || $wrong > 0} {
    lappend failures "$unconnected unconnected supply pins and $wrong on the wrong supply"
  }
  # Check the grid alone: cells are not on rows before detailed placement, so their rail
  # contacts are judged by the pin check above and by sign-off on the final layout
  foreach net {VDD VDD_SW VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "power grid of $net: $message"
    }
  }
}

if {$mode eq "layout"} {
  puts "== macros"
  check_macros $block
  puts "== supplies"
  check_supplies $block
} else {
  puts "== constraints of mode $mode"
  check_constraints $mode
}

# Verdict
if {[llength $failures] > 0} {
  puts "CI CHECKS FAILED ($mode):"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CI CHECKS PASSED ($mode)"
