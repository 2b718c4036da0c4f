source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(BUILD)
set released $::env(RELEASED)

read_db $released/5_3_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set vdd [$block findNet VDD]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# periphery pins of the north banks
# The macros' VDD! pins are short Metal4 stubs along the pin edge, and in memory BIST they carry the whole
# periphery current through the two or three macro straps that cross them. In the four banks of the north rows
# those vias reached 0.6 to 1.5 times the bar in the BIST sign-off analysis, against at most 0.6 elsewhere. Their
# straps are widened, so that the Metal4 and TopMetal1 via arrays under them get more cuts.
set crowded_macros {u_core.u_lbuf.u_bank_4.u_macro u_core.u_lbuf.u_bank_5.u_macro u_core.u_lbuf.u_bank_9.u_macro
  u_core.u_lbuf.u_bank_10.u_macro}
set widening [expr {round(2.0 * $dbu)}]
proc place_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign $box llx lly urx ury
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $llx}] [expr {$y + $lly}] [expr {$x + $urx}] [expr {$y + $ury}]] }
    MX { return [list [expr {$x + $llx}] [expr {$y + $height - $ury}] [expr {$x + $urx}] [expr {$y + $height - $lly}]] }
    MY { return [list [expr {$x + $width - $urx}] [expr {$y + $lly}] [expr {$x + $width - $llx}] [expr {$y + $ury}]] }
    R180 { return [list [expr {$x + $width - $urx}] [expr {$y + $height - $ury}] [expr {$x + $width - $llx}] [expr {$y + $height - $lly}]] }
  }
  error "[$inst getName]: orientation [$inst getOrient] not handled"
}

set periphery_pins {}
foreach name $crowded_macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  set mterm [[$inst getMaster] findMTerm VDD!]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      # the decoder column's VDD! pins run the whole height and are fed along it, so only the stubs count
      if {[$box getTechLayer] eq $metal4 && [$box yMax] - [$box yMin] < [[$inst getMaster] getHeight] / 2} {
        lappend periphery_pins [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}
if {[llength $periphery_pins] == 0} {
  error "no VDD! stub on Metal4 found on the north banks"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# macro straps that cross a periphery pin
set straps {}
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5} {
      continue
    }
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    foreach pin $periphery_pins {
      if {[overlaps $box $pin]} {
        lappend straps $box
        break
      }
    }
  }
}
set straps [lsort -unique $straps]

# straps widened by a margin on both sides, and their via arrays rebuilt to the new width
set eco_swire [odb::dbSWire_create $vdd ROUTED]
set widened {}
foreach box $straps {
  lassign $box llx lly urx ury
  set wide [list $llx [expr {$lly - $widening / 2}] $urx [expr {$ury + $widening / 2}]]
  odb::dbSBox_create $eco_swire $metal5 {*}$wide STRIPE
  lappend widened [list $box $wide]
}

proc rebuilt_via {old box} {
  global block
  set params [$old getViaParams]
  lassign $box llx lly urx ury
  set cut_y [$params getYCutSize]
  set pitch_y [expr {$cut_y + [$params getYCutSpacing]}]
  set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set rows [expr {($ury - $lly - 2 * $enclosure_y - $cut_y) / $pitch_y + 1}]
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block "periphery_[$old getName]_$rows"]
  if {$via eq "NULL"} {
    set via [$block findVia "periphery_[$old getName]_$rows"]
    return $via
  }
  $via setViaGenerateRule [$old getViaGenerateRule]
  $via setViaParams $params
  return $via
}

set vias_rebuilt 0
foreach swire [$vdd getSWires] {
  if {$swire eq $eco_swire} {
    continue
  }
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set old [$sbox getBlockVia]
    if {$old eq "NULL"} {
      continue
    }
    if {[$old getBottomLayer] ne $metal5 && [$old getTopLayer] ne $metal5} {
      continue
    }
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set center [list [$sbox xCenter] [$sbox yCenter] [expr {[$sbox xCenter] + 1}] [expr {[$sbox yCenter] + 1}]]
    foreach pair $widened {
      lassign $pair strap wide
      if {[overlaps $center $strap]} {
        lassign $wide wllx wlly wurx wury
        set via [rebuilt_via $old [list [lindex $box 0] $wlly [lindex $box 2] $wury]]
        set x [$sbox xCenter]
        set y [expr {($wlly + $wury) / 2}]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $eco_swire $via $x $y STRIPE
        incr vias_rebuilt
        break
      }
    }
  }
}
puts "periphery straps widened: [llength $widened], vias rebuilt: $vias_rebuilt"

# signal wires that touch the widened straps or lie within spacing of them
set clearance [expr {round(0.6 * $dbu)}]
set keepout {}
foreach pair $widened {
  lassign [lindex $pair 1] llx lly urx ury
  lappend keepout [list [expr {$llx - $clearance}] [expr {$lly - $clearance}] [expr {$urx + $clearance}] [expr {$ury + $clearance}]]
}
set touched {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set hit 0
  while {!$hit && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[$via getBottomLayer] ne $metal5 && [$via getTopLayer] ne $metal5} {
        continue
      }
    } elseif {[$shape getTechLayer] ne $metal5} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach area $keepout {
      if {[overlaps $box $area]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend touched $net
  }
}
puts "periphery nets rerouted: [llength $touched]"

# incremental route of the touched nets, with diodes where a new route breaks an antenna rule
remove_fillers
global_route -start_incremental
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
filler_placement $fill_cells
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
proc route_and_count {} {
  global build bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/5_3_eco_drc.rpt -verbose 1
  set report [open $build/5_3_eco_drc.rpt]
  set text [read $report]
  close $report
  global_connect
  set antennas [check_antennas -report_file $build/5_3_eco_antenna.rpt]
  set names [lsort -unique [regexp -all -inline -line {net:\S+} $text]]
  return [list [regexp -all -line {^\s*violation type:} $text] $antennas [lmap name $names {string range $name 4 end}]]
}
lassign [route_and_count] violations antenna_count marked
puts "router violations: $violations, antenna violations: $antenna_count"

# Nets that the router leaves a marker on are routed afresh, and long new routes that break an antenna rule
# get diodes, for at most three rounds.
for {set round 1} {$round <= 3 && ($violations > 0 || $antenna_count > 0)} {incr round} {
  remove_fillers
  if {$violations > 0} {
    global_route -start_incremental
    foreach name $marked {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  if {$antenna_count > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  }
  check_placement
  filler_placement $fill_cells
  global_connect
  lassign [route_and_count] violations antenna_count marked
  puts "round $round: router violations: $violations, antenna violations: $antenna_count"
}

check_power_grid -net VDD -dont_require_terminals -error_file $build/5_3_eco_pdn_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $build/5_3_eco_pdn_vss.rpt

# the release's finishing stage reads the routed design under this name
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def

if {$violations > 0 || $antenna_count > 0} {
  error "the router left $violations violations and $antenna_count antenna violations,\
    listed in $build/5_3_eco_drc.rpt and $build/5_3_eco_antenna.rpt"
}
