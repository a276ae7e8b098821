# Libraries of several corners, design and wire values, for the stages from the tree on

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] $level.tcl]
if {![info exists block_views]} {
  set block_views {}
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Each corner takes its own cell libraries. The SRAMs have one typical view, which
# serves every corner under the derates that the constraints give them.
set corner_process {slow SS typical TT fast FF}
set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach flavor $cell_flavors {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  # A block's view comes with the mean clock arrival at its registers behind each clock pin.
  foreach {block folder} $block_views {
    set view $folder/[dict get [list slow $block typical ${block}_typical fast ${block}_fast] $corner]
    read_liberty -corner $corner $view.lib
    set file [open $view.clock]
    foreach {pin latency} [read $file] {
      dict set block_latency $block $pin $corner $latency
    }
    close $file
  }
}
source $platform/liberty_suppressions.tcl

# Repairs keep to LVT and SLVT, as in placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG*}

# design
read_db $::env(STAGE_IN)
if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(FLOW_CLOCK_TREE_BUILT)
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Where a level sets input_hold_margin, its repairs judge hold from input_hold_ports
# that much tighter, and reports read the constraints as they are again.
proc tighten_input_hold {} {
  global input_hold_margin input_hold_ports
  if {[info exists input_hold_margin]} {
    set_input_delay {*}$::texture_side -min [expr {-$input_hold_margin}] [get_ports $input_hold_ports]
  }
}
proc restore_input_hold {} {
  global input_hold_margin input_hold_ports
  if {[info exists input_hold_margin]} {
    set_input_delay {*}$::texture_side -min 0 [get_ports $input_hold_ports]
  }
}
set_routing_layers -signal $routing_layers -clock $clock_layers

# the layout tool's wire estimates of a level, where it sets any
if {[info exists ::env(FLOW_ESTIMATES)] && $::env(FLOW_ESTIMATES) ne ""} {
  source $::env(FLOW_ESTIMATES)
}

# the layout tool's own repair settings of a level, where it has any
if {[info exists ::env(FLOW_REPAIR_SETTINGS)] && $::env(FLOW_REPAIR_SETTINGS) ne ""} {
  source $::env(FLOW_REPAIR_SETTINGS)
}

# Intake wires of the top stay on their one layer through every stage.
if {[info exists intake_pin_buffer] && [info exists ::env(FLOW_NET_LAYERS)] && $::env(FLOW_NET_LAYERS) ne ""} {
  set intake_wires [lmap port [get_ports $intake_ports] {
    set wire [string map {[ _ ] {}} [get_name $port]]_wire
    if {[get_nets -quiet $wire] eq ""} continue
    set wire
  }]
  if {[llength $intake_wires] != [llength [get_ports $intake_ports]]} {
    error "[llength $intake_wires] intake wires for [llength [get_ports $intake_ports]] intake ports"
  }
  source $::env(FLOW_NET_LAYERS)
}

# markers in a report of the router or the global router
proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# worst and total slack of setup and hold at every corner
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set line [format "%-8s %-8s" $stage $name]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format "  %s worst %8.2f total %10.2f" [dict get {max setup min hold} $side] $worst $total]
    }
    puts "slack: $line"
  }
}

# Clock arrival at a pin, midway between early and late, as sign-off takes it
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "%f:%f" early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean clock arrival at the registers behind a block's clock pin, as the block's own
# run measured it, and 0 for an SRAM
proc macro_latency {pin corner} {
  set master [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[info exists ::block_latency] && [dict exists $::block_latency $master $name $corner]} {
    return [dict get $::block_latency $master $name $corner]
  }
  return 0
}

# Spread of the port registers' clock arrivals about the mean of all registers of
# their clock, and where the macros are clocked against that mean: the SRAMs at
# their pins, the banks at the mean of their own registers
proc report_clock_arrivals {stage} {
  set inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "scan_en"} continue; set port }]
  set port_cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set inst [$pin instance]
    if {$inst ne "NULL" && ![get_property $inst is_macro]} {
      dict set port_cells [get_full_name $inst] 1
    }
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        lappend macro_pins $pin
      }
    }
  }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set port_pins {}
    set clock_pins [all_registers -clock_pins -edge_triggered -rise_clock $clock]
    foreach pin $clock_pins {
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend port_pins $pin
      }
    }
    foreach corner $::corners {
      set mean [mean_clock_arrival $clock $corner]
      set spread [lmap pin $port_pins { expr {abs([clock_arrival $pin $clock $corner] - $mean)} }]
      set line [format "clock: %-8s %-8s %-8s mean %6.1f, %d port registers within %5.1f" \
        $stage $corner $clock $mean [llength $port_pins] [tcl::mathfunc::max 0 {*}$spread]]
      set offsets {}
      foreach pin $macro_pins {
        if {![catch {clock_arrival $pin $clock $corner} arrival]} {
          lappend offsets [expr {$arrival + [macro_latency $pin $corner] - $mean}]
        }
      }
      if {[llength $offsets]} {
        append line [format ", macros %+.1f to %+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
      puts $line
    }
  }
}
