# Logic of the intake paths in SLVT, on the extracted wires of the routed top
#
# The intake budget leaves the split's compare logic about half the period, and the
# extraction of sign-off reads the long intake wires later than the layout tool's, so
# the gates of every intake path under intake_slvt_target swap to their SLVT twins. The
# twins have the same footprint and pins, so the wiring stands.

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

set intake_inputs [get_ports -filter "direction == input" $intake_ports]
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -from $intake_inputs -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $intake_slvt_target]
  if {[llength $paths] == 0} {
    break
  }
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL"} continue
      set cell [[ord::get_db_block] findInst [get_full_name $inst]]
      if {$cell eq "NULL" || [$cell isDoNotTouch] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      set twin [slvt_twin [[$cell getMaster] getName]]
      if {$twin ne ""} {
        dict set cells [get_full_name $inst] $twin
      }
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name twin} $cells {
    replace_cell [get_cells $name] $twin
  }
  incr swapped [dict size $cells]
  puts [format "intake SLVT: round %d, %d paths under %.1f ps, %d cells swapped" \
    $round [llength $paths] $intake_slvt_target [dict size $cells]]
}
set worst [find_timing_paths -from $intake_inputs -path_delay max -scenes slow -group_path_count 1]
puts [format "intake SLVT: %d cells in all, worst intake path %.2f ps" $swapped [get_property [lindex $worst 0] slack]]
