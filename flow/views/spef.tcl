# Parasitics of the final database
#
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.

source [file join [file dirname [info script]] .. scripts setup.tcl]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir

# Extract with the platform's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $views_dir/[$block getName].spef
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file

# Check that every net is annotated
read_spef $spef_file
report_parasitic_annotation
puts "wrote $spef_file"
