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

source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists block_clock_buffers]} {
  balance_block_clocks tree
  detailed_placement
  estimate_parasitics -placement
  report_clock_arrivals balanced
}
report_corners tree

if {[info exists intake_capture_aim]} {
  aim_intake_capture tree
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
tighten_input_hold
repair_timing -hold -hold_margin $hold_margin
restore_input_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_arrivals repaired
report_corners repaired
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout}

write_db $::env(STAGE_OUT)
