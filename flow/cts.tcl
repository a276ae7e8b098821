# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] corners.tcl]
set_opt_config -keep_sizing_vt 1
estimate_parasitics -placement

# The builder takes the SRAMs' clock pins as sinks of the register tree, each on a
# leaf buffer of its own, and balances them with the registers. Port registers must
# stay within 30 ps of the mean arrival at every corner, so the tool settings bound
# the skew of the whole tree below that.
if {[info exists clock_tree_buffers]} {
  clock_tree_synthesis {*}$::env(FLOW_CTS_ARGS) -buf_list $clock_tree_buffers
} else {
  clock_tree_synthesis {*}$::env(FLOW_CTS_ARGS)
}

# Port budgets count from the mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_arrivals tree

# A clock gate whose enable comes from an input port has that port's budget to its
# enable, while the tree clocks it some 200 ps ahead of the registers that it gates and
# the RVT cell needs 64 ps of setup at the slow corner. The gates whose enable paths
# from those inputs have less than input_gate_slack at the slow corner take the SLVT
# cell, whose setup is about 20 ps shorter.
if {[info exists input_gate_ports]} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  set enables [get_pins [lmap gate $gates { string cat $gate /ENA }]]
  set paths [find_timing_paths -from [get_ports $input_gate_ports] -to $enables -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1]
  set swapped {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack > $input_gate_slack} continue
    set inst [[ord::get_db_block] findInst [get_full_name [[get_property $path endpoint] instance]]]
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _SL]]
    lappend swapped [format "%s %.1f ps" [$inst getName] $slack]
  }
  puts "input clock gates in SLVT: [llength $swapped] ([join $swapped {, }])"
  estimate_parasitics -placement
}

# The builder balances a block by its latest register, as the longest clock path of
# its view gives it, so the block's registers come out early against the mean of the
# top's. Each block clock pin takes buffers in front of it, one at a time, each of the
# size that brings the block's registers nearest the top's mean. The slow and fast
# corners scale the bank's own tree and the top's a little apart, so a pin is judged
# by the larger of its two offsets.
proc block_offsets {pin} {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lmap corner {slow fast} {
    expr {[clock_arrival $pin $clock $corner] + [macro_latency $pin $corner] - [mean_clock_arrival $clock $corner]}
  }
}
proc offset_cost {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

# Takes a clock buffer out and puts its loads back on the net ahead of it.
proc remove_clock_buffer {buffer} {
  set cell [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $cell} continue; set iterm }]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

if {[info exists block_clock_buffers]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![sta::is_clock $pin]} continue
      set offsets [block_offsets $pin]
      set count 0
      while {[lindex $offsets 0] < 0 || [lindex $offsets 1] < 0} {
        set name [$inst getName]_clock_delay$count
        set buffer [insert_buffer -buffer_cell [lindex $block_clock_buffers 0] -load_pins [list $pin] -buffer_name $name -net_name $name]
        set best {}
        foreach master $block_clock_buffers {
          replace_cell $buffer $master
          estimate_parasitics -placement
          set tried [block_offsets $pin]
          if {$best eq "" || [offset_cost $tried] < [offset_cost [lindex $best 1]]} {
            set best [list $master $tried]
          }
        }
        if {[offset_cost [lindex $best 1]] >= [offset_cost $offsets]} {
          # one buffer too many
          remove_clock_buffer $buffer
          estimate_parasitics -placement
          break
        }
        replace_cell $buffer [lindex $best 0]
        set_dont_touch $buffer
        set offsets [lindex $best 1]
        incr count
      }
      puts [format "block clock: %s, %d buffers, registers %+.1f ps (slow) and %+.1f ps (fast) from the mean" \
        [get_full_name $pin] $count {*}$offsets]
    }
  }
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
  report_clock_arrivals balanced
}
report_corners tree

# The intake paths run from the port's budget, which counts from the mean arrival, into
# the split's ready flops, and the tree clocks those flops up to 25 ps before the mean.
# The flops whose intake paths are nearest the worst get a clock buffer of their own on
# their leaf net, sized to bring them to intake_capture_aim after the mean, within the
# 30 ps that sign-off allows port registers about it. Their hold paths from the intake
# run through the compare logic, and a group keeps its buffer only while its worst hold
# slack at the fast corner stays above intake_capture_hold.
proc mean_arrival {pins corner} {
  set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $clock $corner] - [mean_clock_arrival $clock $corner]}]
  }
  expr {$total / [llength $pins]}
}
proc worst_hold {pins} {
  set data [lmap pin $pins { get_pins -of_objects [$pin instance] -filter "direction == input && name == D" }]
  set paths [find_timing_paths -path_delay min -scenes fast -to $data -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

if {[info exists intake_capture_aim]} {
  set intake_inputs [get_ports -filter "direction == input" $intake_ports]
  set paths [find_timing_paths -from $intake_inputs -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1]
  set worst [get_property [lindex $paths 0] slack]
  set groups [dict create]
  foreach path $paths {
    if {[get_property $path slack] > $worst + $intake_capture_span} break
    set inst [[get_property $path endpoint] instance]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {$clock_pin eq "" || [get_property $inst is_macro]} continue
    set leaf [get_name [get_nets -of_objects $clock_pin]]
    if {[dict exists $groups $leaf] && [lsearch -exact [dict get $groups $leaf] $clock_pin] >= 0} continue
    dict lappend groups $leaf $clock_pin
  }
  set count 0
  dict for {leaf pins} $groups {
    set before [mean_arrival $pins slow]
    if {$before > $intake_capture_aim - 5} continue
    set name intake_capture_clock$count
    set buffer [insert_buffer -buffer_cell [lindex $block_clock_buffers 0] -load_pins $pins -buffer_name $name -net_name $name]
    set best {}
    foreach master $block_clock_buffers {
      replace_cell $buffer $master
      estimate_parasitics -placement
      set after [mean_arrival $pins slow]
      if {[mean_arrival $pins fast] > 25 || [worst_hold $pins] < $intake_capture_hold} continue
      if {$best eq "" || abs($after - $intake_capture_aim) < abs([lindex $best 1] - $intake_capture_aim)} {
        set best [list $master $after]
      }
    }
    if {$best eq ""} {
      remove_clock_buffer $buffer
      puts [format "intake capture: %s, %d flops at %+.1f ps, no buffer keeps their hold" $leaf [llength $pins] $before]
      estimate_parasitics -placement
      continue
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    incr count
    puts [format "intake capture: %s, %d flops from %+.1f to %+.1f ps by %s" $leaf [llength $pins] $before [lindex $best 1] [lindex $best 0]]
  }
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
  report_clock_arrivals skewed
  report_corners skewed
}

# Repair at both corners. Hold keeps a margin because hold inside the bank reads a few
# picoseconds worse in flat timing of the top than in the bank alone.
set setup_margin 15
set hold_margin 5
repair_design
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_arrivals repaired
report_corners repaired
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}

write_db $::env(STAGE_OUT)
