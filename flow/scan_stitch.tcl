# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Where the level names a port stage, every chain starts and ends in a scan flop beside
# its ports, with D and SI both on the chain, so that it is a pipeline stage of the chain
# in every mode. The scan ports then keep their half-period budgets for a few microns of
# wire, and the long way to a bank or to the far end of a chain gets a whole period.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set port_stages [info exists scan_port_stage]
if {$port_stages} {
  set stage_master [$db findMaster $scan_port_stage]
  set gate_master [$db findMaster $scan_bank_gate]

  # the two stages count toward the chain limit
  set scan_chain_limit [expr {$scan_chain_limit - 2}]
}

# clock nets by clock, taken at their source ports ahead of any tree
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_nets [get_name $clock] [[$block findBTerm [get_name $source]] getNet]
  }
}

proc scan_stage {name input clock_net x y} {
  set stage [odb::dbInst_create $::block $::stage_master $name]
  [$stage findITerm D] connect $input
  [$stage findITerm SI] connect $input
  [$stage findITerm SE] connect $::scan_enable
  [$stage findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $::block ${name}_QN]
  [$stage findITerm QN] connect $output

  # inside the core
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$::stage_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$::stage_master getHeight]))}]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $output
}

proc scan_gate {name input x y} {
  set gate [odb::dbInst_create $::block $::gate_master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $::scan_enable
  set output [odb::dbNet_create $::block ${name}_Y]
  [$gate findITerm Y] connect $output
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$::gate_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$::gate_master getHeight]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $output
}

proc port_stage {port input clock_net} {
  set pin [[$::block findBTerm $port] getBBox]
  return [scan_stage [string map {[ _ ] {}} $port]_stage $input $clock_net [$pin xMin] [$pin yMin]]
}

# Flops by clock, each clock's in a snake over horizontal strips, west to east and
# back, so that each chain link is short. A chain holds the flops of one clock only,
# so that shift needs no lockup latch between two clock trees.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {int($y / ($scan_strip_height * [$block getDbUnitsPerMicron]))}]
  set key [expr {$strip % 2 ? -$x : $x}]
  dict lappend groups $clock [list $strip $key $inst]
}

# Each clock gets the chains that its flops need at the limit, and the chains left
# over go one at a time to the clock whose chains are longest.
proc chain_length {flops chains} {
  return [expr {($flops + $chains - 1) / $chains}]
}
set chains [dict create]
dict for {clock entries} $groups {
  dict set chains $clock [chain_length [llength $entries] $scan_chain_limit]
}
while {[tcl::mathop::+ {*}[dict values $chains]] < $scan_chain_count} {
  set lengths [lmap clock [dict keys $chains] {
    list $clock [chain_length [llength [dict get $groups $clock]] [dict get $chains $clock]]
  }]
  dict incr chains [lindex [lsort -integer -decreasing -index 1 $lengths] 0 0]
}
set needed [tcl::mathop::+ {*}[dict values $chains]]
if {$needed > $scan_chain_count} {
  error "[dict size $groups] clocks need $needed chains of at most $scan_chain_limit flops, over the $scan_chain_count ports"
}

# the largest clock takes the first ports
set clocks [lmap entry [lsort -integer -decreasing -index 1 [lmap clock [dict keys $groups] {
  list $clock [llength [dict get $groups $clock]]
}]] { lindex $entry 0 }]

set chain 0
foreach clock $clocks {
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $clock]]] { lindex $entry 2 }]
  set length [chain_length [llength $flops] [dict get $chains $clock]]
  for {set part 0} {$part < [dict get $chains $clock]} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # A chain must not end on the first stage of a synchronizer, whose output would
    # then be shifted out unsynchronized. Such a flop changes places with its neighbour.
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [port_net scan_in\[$chain\]]
    if {$port_stages} {
      set previous [port_stage scan_in\[$chain\] $previous [dict get $clock_nets $clock]]
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    if {$port_stages} {
      set previous [port_stage scan_out\[$chain\] $previous [dict get $clock_nets $clock]]
    }

    # The RTL ties the scan output low. Its driver, a tie cell or port buffer, goes once
    # nothing else reads it.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set readers [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {![llength $readers]} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "chain $chain ($clock): [llength $members] flops"
    incr chain
  }
}

# Bank chains run from scan_in[k] to scan_out[k] through a block. Placement buffered
# them for the half-period port budgets, so those buffers go, and the stage beside the
# port takes the block's clock. The stage's whole period then covers the wire. A bank's
# own scan output is slow, since its chains end anywhere in it, so on the way out a
# second stage stands beside the bank pin and the long wire starts from a top register.
proc chain_block {port side} {
  set net [[$::block findBTerm $port] getNet]
  set buffers {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {($side eq "in") == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return [list $iterm $buffers]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [[$inst findITerm [expr {$side eq "in" ? "Y" : "A"}]] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "$port reaches no block"
    }
    set net $next
  }
}

# The RTL holds the banks' scan inputs low, so a port scan_in[k] past the top's own
# chains reaches no bank until it is stitched here: bank k / chains, pin k % chains,
# counted from the first bank chain. The bank pin leaves its tie, and a tie cell
# that then drives nothing goes too.
proc bank_scan_input {index} {
  set bank_index [expr {$index - $::scan_chain_count}]
  set inst [$::block findInst u_bank[expr {$bank_index / $::bank_scan_chains}]]
  if {$inst eq "NULL"} {
    error "scan_in\[$index\] has no bank"
  }
  set iterm [$inst findITerm scan_in\[[expr {$bank_index % $::bank_scan_chains}]\]]
  set tie [$iterm getNet]
  $iterm disconnect
  if {$tie ne "NULL"} {
    set drivers {}
    set loads 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie getBTerms]] == 0} {
      foreach driver $drivers {
        if {![regexp {^TIE} [[$driver getMaster] getName]]} {
          error "scan input of [$inst getName] is driven by [[$driver getMaster] getName], not a tie"
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie
    }
  }
  return $iterm
}

proc outside_pin {iterm} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(($::bank_halo + 1.5) * [$::block getDbUnitsPerMicron])}]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$::stage_master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - [$::stage_master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  return [lindex [lsort -integer -index 0 -stride 2 $edges] 1]
}

proc block_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in [dict values $::clock_nets]} {
      return $net
    }
  }
  error "[$inst getName] has no clock pin on a clock source net"
}

if {$port_stages} {
  set bank_stages 0
  set bank_scan_chains 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[regexp {^scan_in\[\d+\]$} [$mterm getName]]} {
          incr bank_scan_chains
        }
      }
      break
    }
  }
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> side index] || $index < $scan_chain_count} {
      continue
    }
    if {$side eq "in"} {
      set bank_pin [bank_scan_input $index]
      set buffers {}
    } else {
      lassign [chain_block $port $side] bank_pin buffers
    }
    set clock_net [block_clock_net [$bank_pin getInst]]
    set outputs [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
    if {$side eq "in"} {
      set input [$bterm getNet]
      if {$input eq "NULL"} {
        set input [odb::dbNet_create $block [string map {[ _ ] {}} $port]]
        $bterm connect $input
      }
    } else {
      $bterm disconnect
      set input [$bank_pin getNet]
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $outputs {
      if {$net ne $input} {
        odb::dbNet_destroy $net
      }
    }
    if {$side eq "out"} {
      set input [scan_stage [string map {[ _ ] {}} $port]_bank_stage $input $clock_net {*}[outside_pin $bank_pin]]
    }
    set output [port_stage $port $input $clock_net]
    if {$side eq "in"} {
      # The RTL holds the bank's scan input low. An AND with scan_en beside the bank
      # pin makes it so in functional mode, and passes the chain in shift mode.
      $bank_pin connect [scan_gate [string map {[ _ ] {}} $port]_bank_gate $output {*}[outside_pin $bank_pin]]
    } else {
      $bterm connect $output
    }
    incr bank_stages
  }
  puts "port stages on bank chains: $bank_stages"
}

# Every endpoint must be timed once the scan inputs are connected.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock]} {
  error "the constraints leave endpoints untimed; check_setup lists them above"
}

write_db $::env(STAGE_OUT)
