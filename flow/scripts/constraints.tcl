# Constraints of the implementation stages

# Read the functional constraints with the scan enable free, as setup.tcl does, and leave setup
# from the enable untimed: the enable is held at 0 in the functional modes and has a 10 ns shift
# cycle in mode shift, where sign-off times it, so repair builds its tree for slew and for hold on
# the shift paths only, instead of for a 1 GHz arrival at 13,000 scan flops.
#
# scan_mode is left free in the same way. Every sign-off mode holds it constant by case analysis,
# and a constant net is no repair target: up to r19 its clamp gates _11_ and _18_ saw 396 ps at the
# slow corner against the 320 ps limit, and the buffer of its switched branch 359 ps. Free, its
# tree gets slew and hold repair; setup from it is left untimed, since it changes only between
# test sessions.
proc read_implementation_constraints {} {
  read_flow_constraints
  unset_case_analysis [get_ports scan_mode]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_mode]
}
