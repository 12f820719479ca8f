# End of a stage that routes: fill, supplies, the saved database, extraction and the report

# Fill the rows, with fill of every threshold flavour since the placer matches its neighbours'
# implants, and connect the fill by its domain. global_connect is left out: its rules put the
# switched region's cells on the first rule's supply. The database is saved before extraction,
# which drops the router's patches, and timing is then reported on the extracted parasitics.
proc finish_routed_stage {block stage} {
  global build_dir platform_dir
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  connect_supplies $block
  write_stage_db $build_dir/$stage.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_constraints_on_extraction $build_dir/$stage.spef
  report_parasitic_annotation
  report_stage [regsub {^\d+_\d+_} $stage ""]
}

# Read the implementation constraints on an extraction, as sign-off does, so that the port budgets
# count from the register nearest the mean on the extracted clock tree: read before it, they counted
# from a register 20 to 25 ps after the mean. The SDC sets its loads before it first times anything,
# since a load set once an extraction has been timed is timed wrongly until it is read again.
proc read_constraints_on_extraction {spef} {
  read_extraction $spef
  uplevel #0 read_implementation_constraints
  uplevel #0 [list source $::platform_dir/setRC.tcl]
}

# Read an extraction into each scene. Read once, it is shared by both scenes with its reduced
# nets, so that one corner is timed on reductions made with the other corner's pin loads.
proc read_extraction {spef} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}
