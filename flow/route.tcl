# Global and detailed routing, with repair at both corners on the global routes

source [file join [file dirname [info script]] corners.tcl]
set_opt_config -keep_sizing_vt 1
set logs [file dirname $::env(STAGE_OUT)]/logs
set setup_margin 10
set hold_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : 5}]
set global_margin [expr {[info exists global_hold_margin] ? $global_hold_margin : $hold_margin}]

# global route
set_global_routing_layer_adjustment $routing_layers 0.25
global_route -congestion_report_file $logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global

# repair on the global routes
global_route -start_incremental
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
