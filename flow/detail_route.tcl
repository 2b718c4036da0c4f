source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/5_1_global_route.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer

# fill cells before routing, plain fill only because decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/5_2_detail_route_drc.rpt -verbose 1

# the router's markers, one violation header each
set report [open $build/5_2_detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"

global_connect
set antenna_count [check_antennas -report_file $build/5_2_detail_route_antenna.rpt]
puts "antenna violations: $antenna_count"

write_db $build/5_2_detail_route.odb
write_def $build/5_2_detail_route.def

if {$violations > 0 || $antenna_count > 0} {
  error "the router left $violations violations and $antenna_count antenna violations,\
    listed in $build/5_2_detail_route_drc.rpt and $build/5_2_detail_route_antenna.rpt"
}
