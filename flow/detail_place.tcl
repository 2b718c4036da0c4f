source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/3_2_scan_stitch.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_ports *]]

# stitched chains and the scan enable tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

detailed_placement
optimize_mirroring
check_placement -verbose

# every placed cell on the grid
check_power_grid -net VDD -dont_require_terminals -error_file $build/3_3_detail_place_vdd.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $build/3_3_detail_place_vss.rpt

# slow corner timing
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_wns
report_tns

write_db $build/3_3_detail_place.odb
write_def $build/3_3_detail_place.def
write_verilog $build/3_3_detail_place.v

# picture, drawn from the DEF by the open tool with the supply nets hidden
set picture [list \
  "read_lef $tech_lef" \
  {*}[lmap lef $cell_lefs {list read_lef $lef}] \
  "read_def $build/3_3_detail_place.def" \
  "save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/3_3_detail_place.png"]
exec env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit << [join $picture \n] >@ stdout 2>@ stderr
