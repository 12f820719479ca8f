# Netlists of the final database: plain, and with supply pins

source [file join [file dirname [info script]] .. scripts setup.tcl]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir

# Leave out taps and fill, as the final netlist does
set physical_masters {}
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    lappend physical_masters [[$inst getMaster] getName]
  }
}
set physical_masters [lsort -unique $physical_masters]

# Copy the final netlist, with the time of the copy for make
set name [$block getName]
file copy -force $build_dir/6_final.v $views_dir/$name.v
file mtime $views_dir/$name.v [clock seconds]

# Write every cell's supply pins on the net that the layout connects them to
set pg_file $views_dir/${name}_pg.v
write_verilog -include_pwr_gnd -remove_cells $physical_masters $pg_file.new
file rename -force $pg_file.new $pg_file
puts "wrote $views_dir/$name.v and $pg_file"
