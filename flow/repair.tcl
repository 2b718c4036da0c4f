source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set constraints [file dirname $::env(SDC)]

read_db $build/4_1_cts.odb
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

# every mode at both corners, the port budgets against the built tree
set ::clock_tree_built 1
foreach mode $repair_modes {
  set_mode $mode
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
  }
}

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_ports *]]

# The scan enable tree stays as built, so that hold repair delays the enable ahead of its root.
set scan_enable_cells [get_cells scan_enable_*]
set scan_enable_nets [get_nets [list $scan_enable_net scan_enable_*]]
set_dont_touch $scan_enable_cells
set_dont_touch $scan_enable_nets

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

repair_timing -hold -hold_margin $repair_hold_margin

# host bus lag
# Hold cells on the host bus cost about 2.4 times at the slow corner what they give at the fast one, so repair leaves
# the bus far more hold slack than setup slack. Each delay cell on a bus path steps down in size while that raises the
# smaller of the two.
foreach port [get_ports $host_bus_ports] {
  foreach cell [get_fanin -to $port -flat -only_cells] {
    set size [lsearch $host_bus_delay_cells [get_property $cell ref_name]]
    while {$size >= 0 && $size < [llength $host_bus_delay_cells] - 1} {
      set before [expr {min([get_property $port slack_min], [get_property $port slack_max])}]
      replace_cell $cell [lindex $host_bus_delay_cells [incr size]]
      if {min([get_property $port slack_min], [get_property $port slack_max]) <= $before} {
        replace_cell $cell [lindex $host_bus_delay_cells [incr size -1]]
        break
      }
    }
  }
  puts [format "host bus: %s hold %.3f ns, setup %.3f ns" [get_full_name $port] [get_property $port slack_min] [get_property $port slack_max]]
}
unset_dont_touch $scan_enable_cells
unset_dont_touch $scan_enable_nets

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair leaves clock nets to the tree builder, so their fanout is checked here.
foreach net [[ord::get_db_block] getNets] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {[$net getSigType] eq "CLOCK" && $loads > $max_fanout} {
    error "clock net [$net getName] drives $loads pins, over the limit of $max_fanout"
  }
}

# timing of each mode and corner
estimate_parasitics -placement
report_design_area
foreach scene [get_scenes] {
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_2_repair.odb
write_def $build/4_2_repair.def
write_verilog $build/4_2_repair.v
