# Timing view of the routed top at one corner, and its abstract

source [file join [file dirname [info script]] corners.tcl]

# parasitics that sign-off extracted, % standing for the corner's process
set corner [lindex $corners 0]
set process [dict get $corner_process $corner]
read_spef [string map [list % $process] $::env(STAGE_SPEF)]

write_timing_model -library_name ${level}_$process $::env(VIEW_DIR)/${level}_$process.lib

# As the bank's, the abstract closes every layer in use over the whole outline, so the
# chip reaches the block at its pins alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
