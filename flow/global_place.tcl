source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/2_3_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# the pads drive the bond pads directly, so the nets between pad and port stay as they are
set_dont_touch [get_nets -of_objects [get_ports *]]

# the scan swap makes the flops anew, so the south band regions take their members here
set block [ord::get_db_block]
foreach {unit half} $south_band {
  set region [$block findRegion ${unit}_band]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_core\[./\]${unit}\[./\]" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of $unit for the south band"
  }
  puts "south band: $members cells of $unit"
}

global_placement -density $place_density {*}$global_place_options

estimate_parasitics -placement
repair_design

report_design_area
report_checks -path_delay max -format end
report_wns
report_tns

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
