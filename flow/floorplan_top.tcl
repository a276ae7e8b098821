# Top floorplan: die from the bank outline, banks around the hub, keep-out, pins and taps

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# banks by master
set bank_master_name [lindex $block_views 0]
set bank_master [$db findMaster $bank_master_name]
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master_name} continue
  set inst
}]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master_name, found [llength $banks]"
}
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# The die holds the 3 x 3 grid of bank outlines with two channels and two margins each
# way. The width is rounded up to whole sites on the M5 track pitch and the height to
# a pair of rows, and what the rounding adds goes to the margins.
set die_width [snap_up [expr {2 * $edge_margin + 3 * $bank_width + 2 * $channel_width}] 0.432]
set die_height [snap_up [expr {2 * $edge_margin + 3 * $bank_height + 2 * $channel_width}] 0.54]
set margin_x [expr {($die_width - 3 * $bank_width - 2 * $channel_width) / 2}]
set margin_y [expr {($die_height - 3 * $bank_height - 2 * $channel_width) / 2}]
puts [format "die %.3f x %.3f um, aspect %.3f, bank %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $bank_width $bank_height]

set site [lindex [[lindex [$db getLibs] 0] getSites] 0]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]] \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# Banks in the 3 x 3 grid, each turned so that its north-east control corner faces
# the hub. The placer moves each one by less than a track pitch, so that the pins of
# mirrored copies land on the top's tracks.
foreach {name orientation column row} $bank_slots {
  set x [expr {$margin_x + $column * ($bank_width + $channel_width)}]
  set y [expr {$margin_y + $row * ($bank_height + $channel_width)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus LOCKED
}

# Channels and margins as placed
proc bank_box {name} {
  return [box_microns [[$::block findInst $name] getBBox]]
}
set gaps {}
foreach {west east} {u_bank0 u_bank7 u_bank7 u_bank6 u_bank2 u_bank3 u_bank3 u_bank4} {
  lappend gaps [expr {[lindex [bank_box $east] 0] - [lindex [bank_box $west] 2]}]
}
foreach {south north} {u_bank0 u_bank1 u_bank1 u_bank2 u_bank6 u_bank5 u_bank5 u_bank4} {
  lappend gaps [expr {[lindex [bank_box $north] 1] - [lindex [bank_box $south] 3]}]
}
set margins [list [lindex [bank_box u_bank0] 0] [lindex [bank_box u_bank0] 1] \
  [expr {$die_width - [lindex [bank_box u_bank4] 2]}] [expr {$die_height - [lindex [bank_box u_bank4] 3]}]]
puts [format "channels %.3f to %.3f um, margins %.3f to %.3f um" \
  [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] \
  [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins]]
if {[tcl::mathfunc::max {*}$gaps] > $channel_limit} {
  error "a channel is wider than $channel_limit um"
}
if {[tcl::mathfunc::min {*}$margins] < $edge_margin - 0.05} {
  error "an edge margin is below $edge_margin um"
}

# Keep-out for the process monitor and thermal sensor, as a hard placement blockage.
# It also keeps out every buffer that later repair and the clock tree add, since each
# placer and legalizer honours it. Signal wires and the power straps still cross it.
set keepout_x [expr {$keepout_x_share * $die_width}]
set keepout_y [expr {$keepout_y_share * $die_height}]
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
create_blockage -region $keepout
foreach bank $banks {
  lassign [box_microns [$bank getBBox]] llx lly urx ury
  if {$llx < [lindex $keepout 2] && [lindex $keepout 0] < $urx && $lly < [lindex $keepout 3] && [lindex $keepout 1] < $ury} {
    error "the keep-out overlaps [$bank getName]"
  }
}
puts [format "keep-out %.3f %.3f %.3f %.3f um, %.3f um above u_bank7" {*}$keepout \
  [expr {[lindex $keepout 1] - [lindex [bank_box u_bank7] 3]}]]

# The rows are cut at the keep-out, so that taps and end caps stand around it and
# never in it. Each row it crosses keeps a west and an east piece of whole sites.
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_llx keepout_lly keepout_urx keepout_ury
set crossed [lmap row [$block getRows] {
  set box [$row getBBox]
  if {!([$box xMin] < $keepout_urx && $keepout_llx < [$box xMax] && [$box yMin] < $keepout_ury && $keepout_lly < [$box yMax])} continue
  set row
}]
foreach row $crossed {
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  lassign [$row getOrigin] x y
  set row_urx [[$row getBBox] xMax]
  set west_sites [expr {($keepout_llx - $x) / $step}]
  set east_x [expr {$x + (($keepout_urx - $x + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_urx - $east_x) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}
puts "rows cut at the keep-out: [llength $crossed]"

# Quad intake on the north edge, spread evenly over the north bank on the tracks of
# the top layer that its power straps and its own staging wires leave free, so that
# every intake wire runs straight down across the bank. Line address bits go bit by bit
# across the texels, so that the pairwise compares start from neighbouring pins.
lassign [bank_box u_bank3] north_llx north_lly north_urx north_ury
set intake_order [lmap port [get_ports {quad_tag* quad_valid quad_ready}] { get_name $port }]
for {set texel 0} {$texel < 16} {incr texel} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend intake_order quad_offset\[[expr {4 * $texel + $bit}]\]
  }
}
for {set bit 0} {$bit < 34} {incr bit} {
  for {set texel 0} {$texel < 16} {incr texel} {
    lappend intake_order quad_line\[[expr {34 * $texel + $bit}]\]
  }
}
if {[llength $intake_order] != [llength [get_ports $intake_ports]]} {
  error "the intake order names [llength $intake_order] of [llength [get_ports $intake_ports]] intake ports"
}
set staging_xs [lmap iterm [[$block findInst u_bank3] getITerms] {
  if {![string match $staging_outputs [[$iterm getMTerm] getName]]} continue
  set box [$iterm getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}]
set wire_layer [[$db getTech] findLayer $intake_layer]
set strap_span [expr {2 * $m7_width + $m7_spacing}]
set strap_clearance [expr {[microns [$wire_layer getSpacing]] + [microns [$wire_layer getWidth]] / 2}]
set free_tracks {}
foreach x [[$block findTrackGrid $wire_layer] getGridX] {
  set x [microns $x]
  if {$x < $north_llx + $intake_pin_inset || $x > $north_urx - $intake_pin_inset} continue
  set strap_x [expr {fmod($x - $core_inset_x - $m7_offset + $m7_width / 2, $m7_pitch)}]
  if {$strap_x < $strap_span + $strap_clearance || $strap_x > $m7_pitch - $strap_clearance} continue
  lappend free_tracks $x
}

# the tracks nearest each staging pin of the bank stay for its wire
set taken [lrepeat [llength $free_tracks] 0]
foreach staging_x [lsort -real $staging_xs] {
  set low [lsearch -sorted -real -bisect $free_tracks $staging_x]
  set high [expr {$low + 1}]
  for {set count 0} {$count < $intake_staging_tracks} {incr count} {
    while {$low >= 0 && [lindex $taken $low]} {
      incr low -1
    }
    while {$high < [llength $free_tracks] && [lindex $taken $high]} {
      incr high
    }
    if {$low < 0 || ($high < [llength $free_tracks] && [lindex $free_tracks $high] - $staging_x < $staging_x - [lindex $free_tracks $low])} {
      lset taken $high 1
    } else {
      lset taken $low 1
    }
  }
}
set intake_tracks [lmap x $free_tracks flag $taken {
  if {$flag} continue
  set x
}]
puts "intake tracks: [llength $intake_tracks] for [llength $intake_order] pins"
if {[llength $intake_tracks] < [llength $intake_order]} {
  error "too few free tracks for the intake pins"
}
set spacing [expr {([llength $intake_tracks] - 1.0) / ([llength $intake_order] - 1)}]
set index 0
foreach name $intake_order {
  set x [lindex $intake_tracks [expr {round($index * $spacing)}]]
  place_pin -pin_name $name -layer $intake_layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}

# Filter staging on the south edge, each bank's ports below its own column, and quad
# complete below the hub. The column spans the outlines of its banks.
proc staging_ports {bank} {
  set names [list stage_valid\[$bank\]]
  foreach {field width} {stage_slot 6 stage_index 16 stage_mask 4 stage_texel 128} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names $field\[[expr {$width * $bank + $bit}]\]
    }
  }
  return [get_ports $names]
}
set columns [dict create]
foreach {name orientation column row} $bank_slots {
  dict lappend columns $column $name
}
dict for {column names} $columns {
  set ports {}
  set spans {}
  foreach name $names {
    regexp {(\d+)$} $name -> bank
    set ports [concat $ports [staging_ports $bank]]
    lassign [bank_box $name] llx - urx -
    lappend spans $llx $urx
  }
  if {[lsearch $names u_bank7] >= 0} {
    set ports [concat $ports [get_ports $staging_done_ports]]
  }
  set_io_pin_constraint -pin_names $ports \
    -region bottom:[tcl::mathfunc::min {*}$spans]-[tcl::mathfunc::max {*}$spans]
}

# L2 links on the west edge, in the two west channels only
lassign [bank_box u_bank0] - - - south_top
lassign [bank_box u_bank1] - west_bottom - west_top
lassign [bank_box u_bank2] - north_bottom - -
set_io_pin_constraint -pin_names [get_ports $l2_ports] -region left:$south_top-$north_bottom
set west_closed [list left:0-$south_top left:$west_bottom-$west_top left:$north_bottom-$die_height]

# Register port, clocks, resets and scan on the east edge. Each bank chain's ports stand
# near the channel through which its wires reach the bank's scan pins: the north-east
# channel for the banks whose pins face it or lie north of the hub, the south-east
# channel for the others. Left to the pin placer, all scan inputs stood in the die's
# north-east corner, and the wires of every bank crowded the north-east channel.
set bank_scan_chains [llength [lsearch -all -regexp [lmap mterm [[[$block findInst u_bank0] getMaster] getMTerms] { $mterm getName }] {^scan_in\[}]]
set scan_groups {}
foreach {banks south north} [list $north_scan_banks u_bank5 u_bank4 $south_scan_banks u_bank6 u_bank5] {
  set ports {}
  foreach name $banks {
    regexp {(\d+)$} $name -> bank
    for {set chain 0} {$chain < $bank_scan_chains} {incr chain} {
      set index [expr {$scan_chain_count + $bank * $bank_scan_chains + $chain}]
      lappend ports scan_in\[$index\] scan_out\[$index\]
    }
  }
  set low [expr {[lindex [bank_box $south] 3] - $scan_port_reach}]
  set high [expr {[lindex [bank_box $north] 1] + $scan_port_reach}]
  set_io_pin_constraint -pin_names [get_ports $ports] -region right:$low-$high
  lappend scan_groups {*}$ports
}
set_io_pin_constraint -pin_names [lmap port [get_ports $east_ports] { if {[get_name $port] in $scan_groups} continue; set port }] -region right:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  {*}[concat {*}[lmap region $west_closed { list -exclude $region }]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# Nothing may stand in the keep-out
set intruders [lmap inst [$block getInsts] {
  lassign [box_microns [$inst getBBox]] llx lly urx ury
  if {!([$inst isPlaced] && $llx < [lindex $keepout 2] && [lindex $keepout 0] < $urx && $lly < [lindex $keepout 3] && [lindex $keepout 1] < $ury)} continue
  $inst getName
}]
if {[llength $intruders]} {
  error "cells in the keep-out: [lrange $intruders 0 9]"
}

write_db $::env(STAGE_OUT)
