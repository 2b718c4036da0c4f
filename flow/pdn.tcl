source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/2_2_scan_swap.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supply pins of every cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# straps from the core supply pads to the ring
# the ring's own pad connection also straps every signal pad and filler, and those straps cut
# most TopMetal2 straps off the side rings, so the twelve supply pads get straps of their own
# a place across a pad edge is {pad depth} into the pad from its inner edge, or {core distance}
# out from the core edge
proc pad_box {inst from to} {
  global core_llx core_lly core_width core_height pad_width pad_strap_inset dbu
  set box [$inst getBBox]
  if {[$box yMax] <= round($core_lly * $dbu)} {
    set side south
    set edges [list [$box yMax] [expr {round($core_lly * $dbu)}] -1]
  } elseif {[$box yMin] >= round(($core_lly + $core_height) * $dbu)} {
    set side north
    set edges [list [$box yMin] [expr {round(($core_lly + $core_height) * $dbu)}] 1]
  } elseif {[$box xMax] <= round($core_llx * $dbu)} {
    set side west
    set edges [list [$box xMax] [expr {round($core_llx * $dbu)}] -1]
  } else {
    set side east
    set edges [list [$box xMin] [expr {round(($core_llx + $core_width) * $dbu)}] 1]
  }
  lassign $edges pad_edge core_edge outward
  set ends {}
  foreach place [list $from $to] {
    lassign $place reference distance
    set edge [expr {$reference eq "pad" ? $pad_edge : $core_edge}]
    lappend ends [expr {$edge + $outward * round($distance * $dbu)}]
  }
  set low [expr {round($pad_strap_inset * $dbu)}]
  set high [expr {round(($pad_width - $pad_strap_inset) * $dbu)}]
  set across [list [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
  if {$side in {south north}} {
    return [list $side [expr {[$box xMin] + $low}] [lindex $across 0] [expr {[$box xMin] + $high}] [lindex $across 1]]
  }
  return [list $side [lindex $across 0] [expr {[$box yMin] + $low}] [lindex $across 1] [expr {[$box yMin] + $high}]]
}

proc pad_via {swire rect} {
  global block tech
  lassign $rect llx lly urx ury
  set cut 900
  set pitch 1960
  set enclosure 500
  set columns [expr {max(1, ($urx - $llx - 2 * $enclosure - $cut) / $pitch + 1)}]
  set rows [expr {max(1, ($ury - $lly - 2 * $enclosure - $cut) / $pitch + 1)}]
  set via [odb::dbVia_create $block "pad_via_${columns}_${rows}_[llength [$block getVias]]"]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
    $params set$side $enclosure
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}] STRIPE
}

# ring sides out from the core edge, VSS inside and VDD outside
set vss_near $core_ring_offset
set vdd_near [expr {$vss_near + $core_ring_width + $core_ring_spacing}]
set rail_vias {}
foreach net_name {VDD VSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$net_name eq "VDD"} {
      # from the pad's TopMetal2 pin over its VSS rail to the outer ring
      set strap [pad_box $inst {pad 38.5} [list core $vdd_near]]
      set layer TopMetal2
    } else {
      # from the pad's innermost TopMetal1 rail across the VDD ring to the inner ring
      set strap [pad_box $inst {pad 20.0} [list core $vss_near]]
      set layer TopMetal1
      if {[lindex $strap 0] in {west east}} {
        set layer TopMetal2
        lappend rail_vias $swire [lrange [pad_box $inst {pad 20.0} {pad 2.0}] 1 end]
      }
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}[lrange $strap 1 end] STRIPE
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, straps and rails
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with GROUND
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset
# rails tied to the ring carried ring current into the last strap above the Metal1 limit, so they end at the core edge
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset $tm1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width \
  -pitch $tm2_strap_pitch -offset $tm2_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# metal5 over the macros, joined to their metal4 pins
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_.*} -halo $macro_halo \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# pdngen joins the pad straps to the ring, but not to the rails inside the pads
foreach {swire rect} $rail_vias {
  pad_via $swire $rect
}

# every supply pin on a net, every net joined to the pads
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}
# the chip has no supply ports, so the check takes the pad ring and the grid as one net
check_power_grid -net VDD -dont_require_terminals -error_file $build/2_3_pdn_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $build/2_3_pdn_vss.rpt

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
