# Database reading for the hand-off scripts

# Stop with a message that names the script
proc fail {message} {
  puts "[string toupper $::script_name] FAILED: $message"
  exit 1
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set final_database $project_dir/build/flow/6_final.odb

# Name of the source for a generated file's first line, with the run that an environment variable names
proc source_name {variable} {
  return [expr {[info exists ::env($variable)] ? "$::env($variable)'s final database" : "the final database"}]
}

# Read the database that an environment variable names, by default the flow's final one
proc read_database {variable} {
  set design [expr {[info exists ::env($variable)] ? $::env($variable) : $::final_database}]
  puts "$::script_name: reading $design"
  if {![file isfile $design]} {
    fail "$design not found"
  }
  if {[catch {read_db $design} message]} {
    fail "read_db: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$design holds no block"
  }
  return $block
}
