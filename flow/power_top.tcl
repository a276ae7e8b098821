# Top power grid: rails to M6 in the hub and channels, M7 over everything, M8 and M9 mesh

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# banks by master
set bank_master [lindex $block_views 0]
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set inst
}]
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}

# Rails and straps of the rows follow the bank's own grid, and are cut at the banks.
# M7 keeps the pattern that the floorplan placed the intake pins against. Each M9
# pair stands centred over an M7 pair, so that every M7 strap is fed from a via stack
# at each M8 row and M8 carries almost no current sideways. pdngen puts the centre of
# a pair's first strap at the offset and the second a width and a spacing further on.
set m9_pitch $m7_pitch
set m9_offset [expr {$m7_offset + ($m7_width + $m7_spacing) / 2 - ($m9_width + $m9_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the via spacing rules between M6 and M7 and
# between M8 and M9, so the cut pitch is set there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Each bank brings its supply on M6 straps across its width. The M7 straps above
# join them. The halo keeps the row straps off the pins at the bank edges.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# supply shapes by net and layer, in microns
set straps [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps $net,[[$box getTechLayer] getName] \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
set m7_straps [concat [dict get $straps VDD,M7] [dict get $straps VSS,M7]]

# Intake corridor: every intake wire runs straight down from its pin on an M7 track,
# so no M7 strap may come within a wire's spacing of a pin.
set m7 [$tech findLayer M7]
set clearance [expr {[microns [$m7 getSpacing]] + [microns [$m7 getWidth]] / 2}]
set intake_xs {}
set blocked {}
foreach port [get_ports $intake_ports] {
  set box [[$block findBTerm [get_name $port]] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend intake_xs $x
  foreach strap $m7_straps {
    if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 2] + $clearance} {
      lappend blocked [get_name $port]
      break
    }
  }
}
puts [format "intake corridor: x %.3f to %.3f um, %d pins, %d under an M7 strap" \
  [tcl::mathfunc::min {*}$intake_xs] [tcl::mathfunc::max {*}$intake_xs] [llength $intake_xs] [llength $blocked]]
if {[llength $blocked]} {
  error "M7 straps cover intake pins: [lrange $blocked 0 9]"
}

# Staging corridors: the wires of a bank run south on M7 from its staging pins to the
# die's south edge. Only straps of the regular M7 pattern may stand there.
set core_x [microns [[$block getCoreArea] xMin]]
set pair_step [expr {$m7_width + $m7_spacing}]
foreach bank $banks {
  set xs {}
  set pin_y 0
  foreach iterm [$bank getITerms] {
    if {![string match $staging_outputs [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    set pin_y [expr {max($pin_y, [microns [$box yMax]])}]
  }
  if {![llength $xs]} {
    error "[$bank getName] has no staging pins"
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set inside 0
  foreach strap $m7_straps {
    lassign $strap llx lly urx ury
    if {$urx < $low || $llx > $high || $lly > $pin_y} continue
    set phase [expr {fmod(($llx + $urx) / 2 - $core_x - $m7_offset + $m7_pitch, $m7_pitch)}]
    if {abs($phase) > 0.002 && abs($phase - $pair_step) > 0.002 && abs($phase - $m7_pitch) > 0.002} {
      error [format "an M7 strap at x %.3f um is off the regular pattern in the staging corridor of %s" \
        [expr {($llx + $urx) / 2}] [$bank getName]]
    }
    incr inside
  }
  puts [format "staging corridor of %s: x %.3f to %.3f um, y 0 to %.3f um, %d M7 straps" \
    [$bank getName] $low $high $pin_y $inside]
}

# The drop analysis takes a bank's current at the middle of its M6 supply straps, on
# the bank's centre line. The straps nearest that line set most of the bank's drop.
proc nearest {shapes line} {
  set west ""
  set east ""
  foreach shape $shapes {
    set centre [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
    if {$centre <= $line && ($west eq "" || $centre > $west)} {
      set west $centre
    }
    if {$centre > $line && ($east eq "" || $centre < $east)} {
      set east $centre
    }
  }
  return [format "%.2f / %.2f" [expr {$line - $west}] [expr {$east - $line}]]
}

foreach bank [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set box [$bank getBBox]
  set line [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set line_text [format "%s: centre line x %.3f um" [$bank getName] $line]
  foreach net {VDD VSS} {
    set rows 0
    foreach strap [dict get $straps $net,M8] {
      set y [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}]
      if {$y > [microns [$box yMin]] && $y < [microns [$box yMax]]} {
        incr rows
      }
    }
    append line_text [format ", %s M7 %s um, M9 %s um, %d M8 rows" $net \
      [nearest [dict get $straps $net,M7] $line] [nearest [dict get $straps $net,M9] $line] $rows]
  }
  puts $line_text
}

write_db $::env(STAGE_OUT)
