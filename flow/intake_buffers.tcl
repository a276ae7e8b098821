# Intake wires of the top, sourced by the global placement stage

# Each intake pin gets a strong buffer beside it in the north margin, and its wire runs
# straight down over the north bank to a receiving buffer at the hub's north edge, which
# drives the pin's loads. quad_ready runs the same way upward. No cell can stand over
# the bank, so repair would otherwise lead these wires round it through a channel. The
# buffers are fixed before global placement, so that the placer draws the intake logic
# to the receivers, and they and the wires between them are kept as placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_master [[ord::get_db] findMaster $intake_pin_buffer]
set hub_master [[ord::get_db] findMaster $intake_hub_buffer]

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the bank under the intake pins
set pin_xs [lsort -integer [lmap port [get_ports $intake_ports] {
  centre_x [[$block findBTerm [get_name $port]] getBBox]
}]]
set middle [lindex $pin_xs [expr {[llength $pin_xs] / 2}]]
set north_bank {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $middle && $middle <= [$box xMax]
      && ($north_bank eq "" || [$box yMax] > [[$north_bank getBBox] yMax])} {
    set north_bank $inst
  }
}
set bank_box [$north_bank getBBox]
set halo [expr {round($bank_halo * $dbu)}]

proc new_buffer {master name input output} {
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}]
}

# Loads of a net past the buffers that fan it out, and those buffers. A buffer that
# also drives a port stays a load.
proc tree_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output NULL
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
    }
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
      lassign [tree_loads $output] more_loads more_buffers
      lappend buffers $inst {*}$more_buffers
      lappend loads {*}$more_loads
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc remove_buffers_of {buffers} {
  set outputs [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net [lsort -unique $outputs] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set intake_wires {}
set pin_buffers {}
set hub_buffers {}
foreach port [get_ports $intake_ports] {
  set bterm [$block findBTerm [get_name $port]]
  set x [centre_x [$bterm getBBox]]
  set base [string map {[ _ ] {}} [$bterm getName]]
  set port_net [$bterm getNet]
  set wire [odb::dbNet_create $block ${base}_wire]

  if {[$bterm getIoType] eq "INPUT"} {
    lassign [tree_loads $port_net] loads buffers
    foreach load $loads {
      $load disconnect
    }
    remove_buffers_of $buffers
    set hub_net [odb::dbNet_create $block ${base}_hub]
    foreach load $loads {
      $load connect $hub_net
    }
    lappend pin_buffers [list $x [new_buffer $pin_master ${base}_pin_buffer $port_net $wire]]
    lappend hub_buffers [list $x [new_buffer $hub_master ${base}_hub_buffer $wire $hub_net]]
  } else {
    # back from the port through the buffers to the gate that drives it
    set buffers {}
    set net $port_net
    while 1 {
      set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
      set driver [lindex $drivers 0]
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {[llength $drivers] != 1 || $pins != 2 || ![is_buffer [$driver getInst]]} break
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    $bterm disconnect
    remove_buffers_of $buffers
    # The port's own net keeps the port's name, which netlist writers give it anyway, so
    # that netlists and parasitics name the same nets.
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL"} {
      $named rename ${base}_driver
    }
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
    lappend hub_buffers [list $x [new_buffer $hub_master ${base}_hub_buffer $net $wire]]
    lappend pin_buffers [list $x [new_buffer $pin_master ${base}_pin_buffer $wire $port_net]]
  }
  lappend intake_wires ${base}_wire
}

# rows of a band, top row first
proc row_band {low high} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $rows] { lindex $entry 1 }]
}

# Each buffer goes to the free site nearest its pin's x over the rows of the band, so
# that its wire stays straight, and every row further down costs intake_row_cost.
proc fix_in_rows {buffers rows} {
  # what already stands in each row
  set taken [dict create]
  foreach row $rows {
    dict set taken $row {}
  }
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
  set next [dict create]
  foreach row $rows {
    dict set taken $row [lsort -integer -index 0 [dict get $taken $row]]
    dict set next $row [[$row getBBox] xMin]
  }
  set row_cost [expr {round($::intake_row_cost * $::dbu)}]
  foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry x buffer
    set width [[$buffer getMaster] getWidth]
    set wanted [expr {$x - $width / 2}]
    set best {}
    set rank 0
    foreach row $rows {
      set origin [lindex [$row getOrigin] 0]
      set step [$row getSpacing]
      set site_x [expr {max($wanted, [dict get $next $row])}]
      set site_x [expr {$origin + (($site_x - $origin + $step - 1) / $step) * $step}]
      foreach interval [dict get $taken $row] {
        lassign $interval low high
        if {$site_x < $high && $low < $site_x + $width} {
          set site_x [expr {$origin + (($high - $origin + $step - 1) / $step) * $step}]
        }
      }
      if {$site_x + $width <= [[$row getBBox] xMax]} {
        set cost [expr {abs($site_x - $wanted) + $rank * $row_cost}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $site_x]
        }
      }
      incr rank
    }
    if {$best eq ""} {
      error "no site for [$buffer getName]"
    }
    lassign $best cost row site_x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $site_x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict set next $row [expr {$site_x + $width}]
  }
}

# pin buffers in the north margin, receivers in the top 20 um of the hub
set core [$block getCoreArea]
fix_in_rows $pin_buffers [row_band [expr {[$bank_box yMax] + $halo}] [$core yMax]]
fix_in_rows $hub_buffers [row_band [expr {[$bank_box yMin] - $halo - 20 * $dbu}] [expr {[$bank_box yMin] - $halo}]]

foreach entry [concat $pin_buffers $hub_buffers] {
  set_dont_touch [get_cells [[lindex $entry 1] getName]]
}
foreach wire $intake_wires {
  set_dont_touch [get_nets $wire]
}

# The layout tool keeps the wires on the top layer by a command of its own, which the
# make include names, so the estimates and the router both take them on that layer.
if {[info exists ::env(FLOW_NET_LAYERS)] && $::env(FLOW_NET_LAYERS) ne ""} {
  source $::env(FLOW_NET_LAYERS)
}
puts "intake buffers: [llength $pin_buffers] at the pins, [llength $hub_buffers] at the hub"
