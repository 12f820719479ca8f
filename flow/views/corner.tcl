# Libraries of one corner
#
# The cell libraries are the slow corner's files with the corner's name put in, as sign-off and
# the back end load them: the fast corner has two versions of some files.

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize $::env(FLOW_BUILD_DIR)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set corner [string toupper $::env(VIEW_CORNER)]

# Technology, cells and memories
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory_masters {fakeram_256x64 fakeregfile_64x64}
foreach memory $memory_masters {
  read_lef $platform_dir/lef/$memory.lef
}

# Liberty of the corner alone; the memories have a typical view only
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    set slow [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    read_liberty [string map [list _SS_ _${corner}_] $slow]
  }
}
foreach memory $memory_masters {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
