source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set stage $::env(STAGE)
set corner $::env(CORNER)

# one corner a session, as sign-off times them
read_db $build/$stage.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
# after the tree the port budgets follow the propagated clocks
set after_tree [expr {[scan $stage %d] >= 4}]
if {$after_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$after_tree} {
  set_propagated_clock [all_clocks]
}

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

puts "corner $corner stage $stage"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 3
report_checks -path_delay max -group_path_count 3
