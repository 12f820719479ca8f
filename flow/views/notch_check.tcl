# Block abstract at a top: placement and the notch
#
# A top of the kit's technology LEF, the cells and the block's LEF alone. The block is placed, a
# cell of the page decoder is placed inside the notch, and the notch is searched for obstructions
# of the block.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir [file normalize $::env(VIEWS_DIR)]
set work_dir $views_dir/work
file mkdir $work_dir

# Read the kit's technology LEF, one cell flavour and the abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views_dir/inlist_filter.lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster inlist_filter]
set dbu [$tech getDbUnitsPerMicron]
puts "layer OVERLAP in the technology: [expr {[$tech findLayer OVERLAP] eq "NULL" ? "no" : "yes"}]"

# Build a top with the block and one cell of the page decoder
set netlist [open $work_dir/notch_top.v w]
puts $netlist "module notch_top ();\n  inlist_filter u_filter ();\n  BUFx2_ASAP7_75t_R u_decoder_cell ();\nendmodule"
close $netlist
read_verilog $work_dir/notch_top.v
link_design notch_top
initialize_floorplan -die_area {0 0 302.4 189} -core_area {0 0 302.4 189} -site asap7sc7p5t
set block [ord::get_db_block]

# Place the block, and the cell in the middle of the notch
set origin {10.8 10.8}
place_inst -name u_filter -origin $origin -orientation R0 -status FIRM
set filter [$block findInst u_filter]
set box [$filter getBBox]
puts "u_filter: [$master getName] placed at ([lindex $origin 0], [lindex $origin 1]) um, box ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) to ([expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}]) um"

# Find the notch as the part of the box that no obstruction of M1 covers
set outline [odb::newSetFromRect 0 0 [$master getWidth] [$master getHeight]]
set covered [odb::newSetFromRect 0 0 0 0]
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M1"} {
    set covered [odb::orSet $covered [odb::newSetFromRect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
  }
}
set free [odb::getRectangles [odb::subtractSet $outline $covered]]
set notch [lindex [lsort -command {apply {{a b} {expr {[$b area] > [$a area] ? 1 : -1}}}} $free] 0]
set notch_x [expr {[lindex $origin 0] + [$notch xMin] / double($dbu)}]
set notch_y [expr {[lindex $origin 1] + [$notch yMin] / double($dbu)}]
puts [format "notch of the abstract: (%.3f, %.3f) to (%.3f, %.3f) um in the block, (%.3f, %.3f) to (%.3f, %.3f) um at the top" \
  [expr {[$notch xMin] / double($dbu)}] [expr {[$notch yMin] / double($dbu)}] [expr {[$notch xMax] / double($dbu)}] [expr {[$notch yMax] / double($dbu)}] \
  $notch_x $notch_y [expr {[lindex $origin 0] + [$notch xMax] / double($dbu)}] [expr {[lindex $origin 1] + [$notch yMax] / double($dbu)}]]

# Count the block's obstructions and pins that reach into the notch, layer by layer
set layers {}
set inside 0
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  dict incr layers $layer
  if {[$obstruction xMax] > [$notch xMin] && [$obstruction xMin] < [$notch xMax] && [$obstruction yMax] > [$notch yMin] && [$obstruction yMin] < [$notch yMax]} {
    incr inside
    puts "obstruction in the notch: $layer [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]"
  }
}
puts "obstructions of the abstract by layer: $layers"
puts "obstructions in the notch: $inside"
set pins_inside 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape xMin] >= [$notch xMax] || [$shape xMax] <= [$notch xMin] || [$shape yMin] >= [$notch yMax] || [$shape yMax] <= [$notch yMin]} continue
      incr pins_inside
      puts "pin shape in the notch: [$mterm getName] [[$shape getTechLayer] getName]"
    }
  }
}
puts "pin shapes in the notch: $pins_inside"

# Place the decoder's cell in the notch and let the legality check judge it
set cell_x [expr {round(($notch_x + 40.0) / 0.054) * 0.054}]
set cell_y [expr {round(($notch_y + 30.0) / 0.27) * 0.27}]
place_inst -name u_decoder_cell -origin [list $cell_x $cell_y] -orientation R0 -status PLACED
puts [format "u_decoder_cell placed at (%.3f, %.3f) um, inside the notch" $cell_x $cell_y]
set report $work_dir/notch_check_placement.rpt
catch {check_placement -verbose -report_file_name $report} result
puts "check_placement: [expr {$result eq "" ? "clean" : $result}]"
