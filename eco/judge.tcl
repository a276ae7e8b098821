# Timing of an ECO round's layout at both corners, and whether the round met timing,
# gained on its start or did neither

source [file join [file dirname [info script]] .. flow corners.tcl]
set out $::env(ECO_OUT)
set setup_target $::env(ECO_SETUP_TARGET)
set least_gain 0.5

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_clock_arrivals round
report_corners round
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}

# worst setup and hold slack over both corners
set setup 1e9
set hold 1e9
foreach scene [sta::scenes] {
  set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
  set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}
set file [open $out/slacks w]
puts $file "$setup $hold"
close $file

# A round that gains nothing stops the ECO, so that rounds never repeat the same miss.
# The frozen layout, which has no start, is judged only for whether it meets timing.
if {[info exists ::env(ECO_START)]} {
  set file [open $::env(ECO_START)]
  lassign [read $file] start_setup start_hold
  close $file
  set figures [format "setup %.2f to %.2f ps, hold %.2f to %.2f ps" $start_setup $setup $start_hold $hold]
} else {
  set figures [format "setup %.2f ps, hold %.2f ps" $setup $hold]
}
if {$setup >= $setup_target && $hold >= 0} {
  set status met
} elseif {![info exists start_setup]} {
  set status open
} elseif {($start_setup < $setup_target && $setup >= $start_setup + $least_gain) || ($start_hold < 0 && $hold > $start_hold)} {
  set status gain
} else {
  set status none
}
puts "eco: $status, $figures (target setup $setup_target ps, hold 0 ps)"
set file [open $out/status w]
puts $file $status
close $file
