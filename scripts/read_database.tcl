# Database reading for the hand-off scripts

# Stop with a message that names the script
proc fail {message} {
  puts "[string toupper $::script_name] FAILED: $message"
  exit 1
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set final_database $project_dir/build/flow/6_final.odb

# Database that an environment variable names, by default the flow's final one
proc database_path {variable} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : $::final_database}]
}

# Name of the source for a generated file's first line, with the run that an environment variable names
# A database of an earlier stage is named by its file, so that a table taken from it does not pass for the final one.
proc source_name {run_variable database_variable} {
  set file [file tail [database_path $database_variable]]
  set database [expr {$file eq [file tail $::final_database] ? "final database" : "database $file"}]
  return [expr {[info exists ::env($run_variable)] ? "$::env($run_variable)'s $database" : "the $database"}]
}

# Read the database that an environment variable names
proc read_database {variable} {
  set design [database_path $variable]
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
