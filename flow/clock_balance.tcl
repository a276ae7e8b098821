# Clock balance of the banks and of the intake capture flops of a level, judged on the
# wire estimates that the calling stage names in clock_estimate: the placement after
# the tree, the global routes before detailed routing.
#
# The tree stage balances on the placement. On layout 019a's top the router then took
# one trunk net of the tree (clknet_5_0__f_clk_tex) round a detour of twice its length,
# which put 22 to 29 ps on its two branches. The top's registers came out 21 ps later
# against the banks than the tree stage had judged, and the intake capture flops behind
# that branch 31 ps later than their aim. The route stage therefore holds the trunk nets
# to a length, judges both balances again on the global routes, and sizes the bank
# buffers once more on the extracted wires, since detailed routing takes the held nets
# shorter than the global routes do (run 020).

set clock_estimate -placement
proc estimate_clock_wires {} {
  estimate_parasitics $::clock_estimate
}

# The builder balances a block by its latest register, as the longest clock path of
# its view gives it, so the block's registers come out early against the mean of the
# top's. Each block clock pin takes buffers in front of it, one at a time, each of the
# size that brings the block's registers nearest the top's mean. The slow and fast
# corners scale the bank's own tree and the top's a little apart, so a pin is judged
# by the larger of its two offsets.
#
# The mean arrival of the top's registers takes some seconds to measure, and a buffer in
# front of a bank or of a few intake flops moves it by a small fraction of a picosecond,
# so each balance measures it once per pin or group.
proc measure_means {} {
  set ::clock_means {}
  foreach clock [all_clocks] {
    foreach corner {slow fast} {
      dict set ::clock_means [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]
    }
  }
}
proc block_offsets {pin} {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lmap corner {slow fast} {
    expr {[clock_arrival $pin $clock $corner] + [macro_latency $pin $corner] - [dict get $::clock_means $clock $corner]}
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
  $cell setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# clock pins of the hardened blocks
proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Buffers that an earlier stage put in front of the block clock pins, or in front of
# the intake capture flops, are taken out before the balance is judged again.
proc remove_clock_buffers {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      remove_clock_buffer [get_cells [$inst getName]]
      incr count
    }
  }
  return $count
}

proc balance_block_clocks {stage} {
  global block_clock_buffers
  foreach pin [block_clock_pins] {
    measure_means
    set offsets [block_offsets $pin]
    set count 0
    while {[lindex $offsets 0] < 0 || [lindex $offsets 1] < 0} {
      set name [get_full_name [$pin instance]]_clock_delay$count
      set buffer [insert_buffer -buffer_cell [lindex $block_clock_buffers 0] -load_pins [list $pin] -buffer_name $name -net_name $name]
      set best {}
      foreach master $block_clock_buffers {
        replace_cell $buffer $master
        estimate_clock_wires
        set tried [block_offsets $pin]
        if {$best eq "" || [offset_cost $tried] < [offset_cost [lindex $best 1]]} {
          set best [list $master $tried]
        }
      }
      if {[offset_cost [lindex $best 1]] >= [offset_cost $offsets]} {
        # one buffer too many
        remove_clock_buffer $buffer
        estimate_clock_wires
        break
      }
      replace_cell $buffer [lindex $best 0]
      set_dont_touch $buffer
      set offsets [lindex $best 1]
      incr count
    }
    puts [format "block clock (%s): %s, %d buffers, registers %+.1f ps (slow) and %+.1f ps (fast) from the mean" \
      $stage [get_full_name $pin] $count {*}$offsets]
  }
  estimate_clock_wires
}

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
    set total [expr {$total + [clock_arrival $pin $clock $corner] - [dict get $::clock_means $clock $corner]}]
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

proc aim_intake_capture {stage} {
  global intake_ports intake_capture_aim intake_capture_span intake_capture_hold block_clock_buffers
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
    measure_means
    set before [mean_arrival $pins slow]
    if {$before > $intake_capture_aim - 5} {
      puts [format "intake capture (%s): %s, %d flops at %+.1f ps, late enough" $stage $leaf [llength $pins] $before]
      continue
    }
    set name intake_capture_clock$count
    set buffer [insert_buffer -buffer_cell [lindex $block_clock_buffers 0] -load_pins $pins -buffer_name $name -net_name $name]
    set best {}
    foreach master $block_clock_buffers {
      replace_cell $buffer $master
      estimate_clock_wires
      set after [mean_arrival $pins slow]
      if {[mean_arrival $pins fast] > 25 || [worst_hold $pins] < $intake_capture_hold} continue
      if {$best eq "" || abs($after - $intake_capture_aim) < abs([lindex $best 1] - $intake_capture_aim)} {
        set best [list $master $after]
      }
    }
    if {$best eq ""} {
      remove_clock_buffer $buffer
      puts [format "intake capture (%s): %s, %d flops at %+.1f ps, no buffer keeps their hold" $stage $leaf [llength $pins] $before]
      estimate_clock_wires
      continue
    }
    if {abs([lindex $best 1] - $intake_capture_aim) >= abs($before - $intake_capture_aim)} {
      remove_clock_buffer $buffer
      puts [format "intake capture (%s): %s, %d flops at %+.1f ps, no buffer brings them nearer the aim" $stage $leaf [llength $pins] $before]
      estimate_clock_wires
      continue
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    incr count
    puts [format "intake capture (%s): %s, %d flops from %+.1f to %+.1f ps by %s" $stage $leaf [llength $pins] $before [lindex $best 1] [lindex $best 0]]
  }
  estimate_clock_wires
}

# Trunk nets of the tree, which drive only clock buffers and block clock pins, with the
# length that the router may give each: a tenth over the half perimeter of its pins,
# which is the shortest tree of three pins or fewer, half as much again for more pins,
# and 10 um.
proc clock_trunk_limits {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set limits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
        set trunk 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    if {!$trunk || [llength $xs] < 2} continue
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
    set factor [expr {[llength $xs] <= 3 ? 1.1 : 1.5}]
    dict set limits [$net getName] [format %.1f [expr {$factor * $hpwl + 10}]]
  }
  return $limits
}

# After detailed routing, the buffers in front of each block clock pin take the sizes
# and Vt that bring the bank's registers nearest the top's mean on the extracted wires,
# one buffer at a time from the pin back, twice over where there are several. The
# caller legalizes the new sizes and routes their nets again.
proc trim_masters {} {
  global block_clock_buffers
  set masters {}
  foreach master $block_clock_buffers {
    foreach flavor {L SL R} {
      lappend masters [regsub {_[A-Z]+$} $master _$flavor]
    }
  }
  return $masters
}
proc delay_chain {pin} {
  set chain {}
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match *_clock_delay* [get_full_name [$driver instance]]]} {
      return $chain
    }
    lappend chain [$driver instance]
    set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
  }
}
proc trim_block_clocks {stage} {
  measure_means
  foreach pin [block_clock_pins] {
    set chain [delay_chain $pin]
    if {[llength $chain] == 0} {
      continue
    }
    set starts [lmap buffer $chain { get_property $buffer ref_name }]
    set offsets [block_offsets $pin]
    foreach pass [expr {[llength $chain] > 1 ? {1 2} : {1}}] {
      foreach buffer $chain {
        unset_dont_touch $buffer
        set best [list [get_property $buffer ref_name] $offsets]
        foreach master [trim_masters] {
          replace_cell $buffer $master
          set tried [block_offsets $pin]
          if {[offset_cost $tried] < [offset_cost [lindex $best 1]]} {
            set best [list $master $tried]
          }
        }
        replace_cell $buffer [lindex $best 0]
        set_dont_touch $buffer
        set offsets [lindex $best 1]
      }
    }
    puts [format "block clock (%s): %s, %s for %s, registers %+.1f ps (slow) and %+.1f ps (fast) from the mean" \
      $stage [get_full_name $pin] [join [lmap buffer $chain { get_property $buffer ref_name }] " and "] \
      [join $starts " and "] {*}$offsets]
  }
}
