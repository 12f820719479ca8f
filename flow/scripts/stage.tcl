# Set-up shared by the stages from global placement on: libraries and settings (setup.tcl), the
# procedures of constraints.tcl and domains.tcl, and open_stage, which reads a stage's database
# and sets it up. The stages are sourced at the top level, so this file's own commands run there
# too; open_stage runs sourced files and constraints at the top level (uplevel #0) and sets the
# globals that the stages and the shared procedures use.

source [file join [file dirname [info script]] setup.tcl]
set stage_scripts_dir [file dirname [file normalize [info script]]]
source [file join $stage_scripts_dir constraints.tcl]
source [file join $stage_scripts_dir domains.tcl]

# Open a stage's database and set the stage up. The steps run in this order, each only where its
# option asks for it:
#   -sources {NAME ...}     source flow/scripts/NAME.tcl, in the order given: backend (which also
#                           loads the fast corner and defines the scenes slow and fast), routed_end, swaps
#   read_db DATABASE
#   -clock_tree_built       set ::clock_tree_built 1: the port budgets follow the tree
#   -constraints implementation   read_implementation_constraints (constraints.tcl), or
#   -constraints FILE       read_sdc FILE; either is followed by the platform's setRC.tcl
#   the globals block, dbu and tech
#   -dont_use               set_dont_use $dont_use_cells
#   -routing_layers {ARGS}  set_routing_layers ARGS
proc open_stage {database args} {
  set sources {}
  set clock_tree_built 0
  set constraints ""
  set dont_use 0
  set routing_layers {}
  while {[llength $args]} {
    set args [lassign $args option]
    switch -- $option {
      -sources {set args [lassign $args sources]}
      -clock_tree_built {set clock_tree_built 1}
      -constraints {set args [lassign $args constraints]}
      -dont_use {set dont_use 1}
      -routing_layers {set args [lassign $args routing_layers]}
      default {error "open_stage: unknown option $option"}
    }
  }
  foreach name $sources {
    uplevel #0 [list source [file join $::stage_scripts_dir $name.tcl]]
  }
  read_db $database
  if {$clock_tree_built} {
    set ::clock_tree_built 1
  }
  if {$constraints ne ""} {
    if {$constraints eq "implementation"} {
      uplevel #0 read_implementation_constraints
    } else {
      uplevel #0 [list read_sdc $constraints]
    }
    uplevel #0 [list source $::platform_dir/setRC.tcl]
  }
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::tech [[ord::get_db] getTech]
  if {$dont_use} {
    set_dont_use $::dont_use_cells
  }
  if {[llength $routing_layers]} {
    set_routing_layers {*}$routing_layers
  }
}

# Write a database under a temporary name and rename it, so that a stage stopped while writing
# leaves no partial database under the real name
proc write_stage_db {path} {
  write_db $path.new
  file rename -force $path.new $path
}

# Names of the instances in the design now, as a dict, to tell apart the ones a stage adds
proc instance_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
