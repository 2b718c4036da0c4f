source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/4_2_repair.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# A diode beside each SRAM input protects its pin whatever layer the route reaches it on. The
# router's own antenna check passed a Metal2 wire at an SRAM address pin that sign-off's check failed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - $clearance - [$diode_master getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $clearance}]
    }
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - $diode_width / 2}] $y
    $diode setPlacementStatus PLACED
    incr diode_count
  }
}
puts "macro pin diodes: $diode_count"
global_connect
detailed_placement
check_placement

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, failing on any overflow
global_route -congestion_report_file $build/5_1_global_route_congestion.rpt -verbose

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set antenna_count [check_antennas -report_file $build/5_1_global_route_antenna.rpt]
puts "antenna violations: $antenna_count"

# every diode on the grid
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_worst_slack -min

write_db $build/5_1_global_route.odb
