# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $routing_layers -clock $clock_layers

# repeaters on the long staging wires of the top
if {[info exists staging_repeater]} {
  source [file join [file dirname [info script]] staging_repeaters.tcl]
}

# the layout tool's own repair settings of a level, where it has any
if {[info exists ::env(FLOW_REPAIR_SETTINGS)] && $::env(FLOW_REPAIR_SETTINGS) ne ""} {
  source $::env(FLOW_REPAIR_SETTINGS)
}

# Every port gets a buffer of its own beside its pin, so that its load and drive are
# the same in every placement of the level and later repairs keep it. Scan outputs
# would otherwise come straight from the last flop of a chain, and some inputs would go
# straight into a gate. The buffers are LVT, as synthesis left the ports.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The layout tool keeps a port buffer only while it stands alone behind its input: a
# later repair that rebuilds the logic behind the buffer may hang new gates on the
# port's own net and then drop the buffer (l2_fill_valid in run 014). Where a level
# asks for it, each input's buffer and the net from the port to it are held as placed.
if {[info exists hold_input_buffers] && $hold_input_buffers} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
      continue
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr held
  }
  puts "input port buffers held: $held"
}
estimate_parasitics -placement

# The scan enable reaches every flop and clock gate, so it gets its buffer tree here.
repair_design

# Threshold voltages stay as synthesis chose them, to keep SLVT under a tenth of the
# cells and leave the rest for the timing ECO.
set_opt_config -keep_sizing_vt 1
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}

# threshold voltage mix
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
dict for {flavor count} $flavors {
  puts [format "flavor %s: %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

write_db $::env(STAGE_OUT)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
