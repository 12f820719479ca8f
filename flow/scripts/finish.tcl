# Final database, DEF, netlist and GDS

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir/5_4_eco.odb

# Database and DEF
write_stage_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Netlist without taps and fill
set physical_masters {}
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    lappend physical_masters [[$inst getMaster] getName]
  }
}
set physical_masters [lsort -unique $physical_masters]
puts "left out of the netlist: $physical_masters"
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# Technology file for KLayout, whose LEF paths count from the DEF's folder: a GDS streamed with
# paths from elsewhere loses its vias with only a warning
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
  lappend lef_files $platform_dir/lef/$memory.lef
}
puts "writing the KLayout technology file"
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $build_dir >@ stdout 2>@ stderr

# Stream the DEF with the cells' GDS. The memories have no GDS and stay empty boxes.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
puts "streaming 6_final.gds"
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$build_dir/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build_dir/6_final.new.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $build_dir/6_final.new.gds $build_dir/6_final.gds
