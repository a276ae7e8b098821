# Global and detailed routing, with repair at both corners on the global routes

source [file join [file dirname [info script]] corners.tcl]
set_opt_config -keep_sizing_vt 1
set logs [file dirname $::env(STAGE_OUT)]/logs
set setup_margin 10
set hold_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : 5}]
set global_margin [expr {[info exists global_hold_margin] ? $global_hold_margin : $hold_margin}]

# The trunk nets of the tree are routed first and kept near their shortest length,
# where the level asks for it.
source [file join [file dirname [info script]] clock_balance.tcl]
if {[info exists ::env(FLOW_CLOCK_ROUTES)] && $::env(FLOW_CLOCK_ROUTES) ne ""} {
  set clock_route_limits [clock_trunk_limits]
  puts "clock routes: [dict size $clock_route_limits] trunk nets held near their shortest length"
  source $::env(FLOW_CLOCK_ROUTES)
}

# global route
set_global_routing_layer_adjustment $routing_layers 0.25
global_route -congestion_report_file $logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_arrivals global
report_corners global

# The balance of the banks and of the intake capture flops is judged again on the
# global routes, which read the tree's wires as extraction does.
global_route -start_incremental
set clock_estimate -global_routing
if {[info exists block_clock_buffers]} {
  puts "block clock buffers taken out: [remove_clock_buffers *_clock_delay*]"
  estimate_clock_wires
  balance_block_clocks global
}
if {[info exists intake_capture_aim]} {
  puts "intake capture buffers taken out: [remove_clock_buffers intake_capture_clock*]"
  estimate_clock_wires
  aim_intake_capture global
}
if {[info exists block_clock_buffers] || [info exists intake_capture_aim]} {
  report_clock_arrivals rebalanced
  report_corners rebalanced
}

# repair on the global routes
repair_design
repair_timing -setup -skip_vt_swap -setup_margin $setup_margin
tighten_input_hold
repair_timing -hold -hold_margin $global_margin
restore_input_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $logs/congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_arrivals global
report_corners global
set overflow [marker_count $logs/congestion_repaired.rpt]
puts "global route: $overflow gcell edges over the capacity left by the adjustment"

# The kit's technology LEF states no antenna rules and its library has no diode, so
# the check must come out clean here and after detailed routing.
if {[check_antennas -report_file $logs/antenna_global.rpt] > 0} {
  error "antenna violations on the global routes"
}

# detailed route
detailed_route -output_drc $logs/route_drc.rpt -verbose 1
if {[check_antennas -report_file $logs/antenna.rpt] > 0} {
  error "antenna violations after detailed routing"
}
set violations [marker_count $logs/route_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $logs/route_drc.rpt"
}

# With the trunk nets held to their length, detailed routing takes them shorter than the
# global routes do: on the first such layout the top's mean arrival read 12 ps earlier
# on the extracted wires than on the global routes, and the banks as much later. The
# bank buffers are sized once more on the extracted wires.
if {[info exists block_clock_buffers]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $logs/balance.spef
  read_spef $logs/balance.spef
  report_clock_arrivals detailed
  global_route -start_incremental
  trim_block_clocks detailed
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $logs/route_drc.rpt -verbose 1
  set violations [marker_count $logs/route_drc.rpt]
  puts "router violations after the bank buffers' sizing: $violations"
  if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $logs/route_drc.rpt"
  }
}

# repair on the extracted wires, where the level asks for it
if {[info exists ::env(FLOW_ROUTED_REPAIR)] && $::env(FLOW_ROUTED_REPAIR) ne ""} {
  set routed_setup_margin 5
  tighten_input_hold
  source $::env(FLOW_ROUTED_REPAIR)
  restore_input_hold
  drt::check_drc -output_file $logs/route_drc.rpt
  set violations [marker_count $logs/route_drc.rpt]
  puts "router violations after repair: $violations"
  if {$violations > 0} {
    error "the repair left $violations violations, listed in $logs/route_drc.rpt"
  }
  if {[check_antennas -report_file $logs/antenna.rpt] > 0} {
    error "antenna violations after the repair"
  }
}

# intake logic of the level in SLVT, judged on the extracted wires
if {[info exists intake_slvt_target]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  source [file join [file dirname [info script]] intake_vt.tcl]
}

write_db $::env(STAGE_OUT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $logs/route.spef
read_spef $logs/route.spef
report_clock_arrivals routed
report_corners routed
