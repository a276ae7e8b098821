# Constraints of one mode, evaluated on the routed top and written out whole

source [file join [file dirname [info script]] corners.tcl]

# parasitics that sign-off extracted, % standing for the corner's process
foreach corner $corners {
  read_spef -corner $corner [string map [list % [dict get $corner_process $corner]] $::env(STAGE_SPEF)]
}

# The layout tool's session reads no constraints (FLOW_SDC is empty). They are read
# only now, with sign-off's parasitics in at all three corners, so that the port
# budgets take the register nearest the mean clock arrival at every corner, on the
# wires that sign-off timed.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
