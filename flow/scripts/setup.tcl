# Libraries and shared settings

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? [file normalize $::env(FLOW_BUILD_DIR)] : "$project_dir/build/flow"}]
file mkdir $build_dir/reports

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# Technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory_masters {fakeram_256x64 fakeregfile_64x64}
foreach memory $memory_masters {
  read_lef $platform_dir/lef/$memory.lef
}

# Liberty of one corner; the memories have a typical view only
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
  }
}
foreach memory $memory_masters {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# Cells that repair must not pick: thin cells, scan flops until stitching, clock gates, and the flop with no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Read the functional constraints with the scan enable left free, so that repair buffers the
# enable's tree and fixes hold on the shift paths; sign-off holds it by case analysis in each mode
proc read_flow_constraints {} {
  read_sdc $::project_dir/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
}

# Move instance pins to another net
proc move_iterms {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Boxes of the switched region, {x1 y1 x2 y2} in microns
proc region_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach box [[$block findRegion PD_TABLE] getBoundaries] {
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

# Whether an instance has no logic: taps, end caps, fill and decaps
proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$inst isPhysicalOnly] || [$master isFiller] || [$master isEndCap]
    || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# Whether a point in microns lies in one of the boxes {x1 y1 x2 y2}
proc inside_point {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Whether a cell belongs to the switched domain: macros by name, logic by its group, taps and fill by their place
proc cell_in_table {inst table_boxes} {
  if {[[$inst getMaster] isBlock]} {
    return [string match {u_table/*} [$inst getName]]
  }
  if {![physical_only $inst]} {
    return [expr {[$inst getGroup] ne "NULL"}]
  }
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [inside_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $table_boxes]
}

# Connect every supply pin by its domain, since add_global_connection -region leaves region cells on the first rule
proc connect_supplies {block} {
  set table_boxes [region_boxes $block]
  set nets [dict create]
  foreach name {VDD VDD_SW VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
    dict set nets $name $net
  }
  set counts [dict create VDD 0 VDD_SW 0 VSS 0]
  foreach inst [$block getInsts] {
    set table [cell_in_table $inst $table_boxes]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set name [expr {$table ? "VDD_SW" : "VDD"}]
      } elseif {$type eq "GROUND"} {
        set name VSS
      } else {
        continue
      }
      $iterm connect [dict get $nets $name]
      $iterm setSpecial
      dict incr counts $name
    }
  }
  puts "supply pins connected: [dict get $counts VDD] VDD, [dict get $counts VDD_SW] VDD_SW, [dict get $counts VSS] VSS"
}
