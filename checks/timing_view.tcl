# Routed netlists of one level, or of the top with its banks linked in, at both
# corners with their parasitics and the level's constraints in one mode

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# A check that cannot read its inputs fails.
proc give_up {reason} {
  puts "$::check_name: FAIL ($reason)"
  exit 1
}

foreach name {VIEW_TOP VIEW_NETLISTS VIEW_SPEF VIEW_SDC VIEW_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
# A parasitics file named with % is read once for each corner, with the corner's
# process in its place.
set corner_process {slow SS fast FF}
proc corner_file {file corner} {
  string map [list % [dict get $::corner_process $corner]] $file
}
foreach file [concat $::env(VIEW_NETLISTS) $::env(VIEW_SDC) [lmap {path file} $::env(VIEW_SPEF) { set file }]] {
  foreach corner {slow fast} {
    if {![file readable [corner_file $file $corner]]} {
      give_up "cannot read [corner_file $file $corner]"
    }
  }
}

# kit and SRAM views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram7_64x28}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
set corners {slow fast}
define_corners {*}$corners
foreach {corner process} {slow SS fast FF} {
  foreach flavor {L SL R} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Each level's netlist, blocks first. The hierarchy is kept, so that every copy of a
# block takes its own parasitics under its instance name.
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(VIEW_TOP)

# parasitics: the level's own, then each block's for every instance of it
set spef_count 0
foreach {path file} $::env(VIEW_SPEF) {
  if {$path eq "."} {
    if {[string first % $file] >= 0} {
      foreach corner $corners {
        read_spef -corner $corner [corner_file $file $corner]
      }
    } else {
      read_spef $file
    }
    incr spef_count
  } else {
    # The link gives each further copy of a block a module name of its own, the block's
    # name and the instance's.
    set instances [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
      set module [get_property $cell ref_name]
      if {$module ne $path && ![string match ${path}_* $module]} continue
      set cell
    }]
    if {[llength $instances] == 0} {
      give_up "no instance of $path for $file"
    }
    foreach instance $instances {
      if {[string first % $file] >= 0} {
        foreach corner $corners {
          read_spef -corner $corner -path [get_full_name $instance] [corner_file $file $corner]
        }
      } else {
        read_spef -path [get_full_name $instance] $file
      }
      incr spef_count
    }
  }
}

# constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
puts [format "view: %s, %d cells, %d parasitic files, mode %s" $::env(VIEW_TOP) \
  [llength [get_cells -hierarchical *]] $spef_count $::env(VIEW_MODE)]
foreach clock [all_clocks] {
  puts [format "clock: %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
