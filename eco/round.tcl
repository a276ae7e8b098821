# One timing ECO round on a routed level: resize, swap Vt and buffer, then legalize the
# changed cells and route their nets. Extraction and timing of the result follow in
# extract.tcl and judge.tcl.

source [file join [file dirname [info script]] .. flow corners.tcl]
set out $::env(ECO_OUT)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set fillers [concat {*}[lmap flavor $cell_flavors { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]

# extracted wires of the round's start, read for each corner
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_corners start

# The clock tree stays as built: its buffers and gates and their nets are not touched.
# What the base already held untouched is noted, so that the round hands on only that.
set base_untouched [concat [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }] \
  [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]]
set tree_cells {}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
set_dont_touch [get_cells [dict keys $tree_cells]]
set_dont_touch [get_nets $tree_nets]
puts "eco: [dict size $tree_cells] clock tree cells and [llength $tree_nets] clock nets kept"

# The base holds each input's buffer and port net so that no repair rebuilds the logic
# behind a port. This repair keeps the logic and takes out no buffer, so the buffers
# may be sized and swapped to another Vt here. Their nets stay held.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || ![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend port_buffers $inst
    }
  }
}
puts "eco: [llength $port_buffers] input port buffers free for sizing"

# masters and places of the start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair legalizes as it goes. It places a resized cell where its timing gains most,
# which can be too far, and may push unchanged neighbours aside. The unchanged cells go
# back to their places and are locked there, as do resized cells that went further
# than the move limit, so that legalization moves only new and resized cells. A resized
# cell that then finds no free sites within the limit takes its start size again, in the
# Vt that the repair chose, which fits its own place, and is locked there and kept from
# further repair. Legalization repeats until no cell is beyond the limit. Returns how
# many cells took their start size.
set move_limit [expr {$::env(ECO_MOVE_LIMIT) * [$block getDbUnitsPerMicron]}]
proc legalize_changes {} {
  global block start_cells move_limit
  set changed 0
  set returned 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      incr changed
      continue
    }
    lassign [dict get $start_cells $name] master location orient
    set resized [expr {[[$inst getMaster] getName] ne $master}]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$distance > 0 && (!$resized || $distance > $move_limit)} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr returned
    }
    if {$resized} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $changed cells resized or added, $returned cells put back"
  detailed_placement -max_displacement $::env(ECO_MOVE_LIMIT)

  set reverted {}
  for {set pass 0} {$pass < 5} {incr pass} {
    set far {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $start_cells $name]} continue
      lassign [dict get $start_cells $name] master location orient
      lassign [$inst getLocation] x y
      if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > $move_limit} {
        set twin [regsub {_ASAP7_75t_[A-Z]+$} $master [regsub {^.*(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] {\1}]]
        if {[[ord::get_db] findMaster $twin] eq "NULL"} {
          set twin $master
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        lappend far $name
      }
    }
    if {[llength $far] == 0} break
    puts "eco: [llength $far] resized cells found no sites within the move limit and take their start size"
    set_dont_touch [get_cells $far]
    lappend reverted {*}$far
    detailed_placement -max_displacement $::env(ECO_MOVE_LIMIT)
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $reverted]
}

# The layout tool's own repair, held to sizing, Vt swaps and buffers. Where cells had to
# take their start size again, the repair runs once more around them.
remove_fillers
global_route -start_incremental
source $::env(ECO_REPAIR)
if {[legalize_changes] > 0} {
  source $::env(ECO_REPAIR)
  legalize_changes
}
check_placement -verbose

# routes of the changed nets
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [marker_count $out/route_drc.rpt]
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $out/route_drc.rpt"
}

# Cells and nets that the round held untouched are free again in its database.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch] && [lsearch -exact $base_untouched $object] < 0} {
    $object setDoNotTouch 0
  }
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}

# fill and final checks, as the base's finish stage
filler_placement $fillers
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
drt::check_drc -output_file $out/final_drc.rpt
set router_violations [marker_count $out/final_drc.rpt]
puts "eco: $router_violations router violations, $antenna_violations antenna violations"
if {$router_violations + $antenna_violations > 0} {
  error "the round's layout is not clean"
}

# the round's database, DEF and netlist
write_db $out/round.odb
write_def $out/round.def
write_verilog -remove_cells $fillers $out/round.v

