source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)
set name [dict get $corner_names $corner]
file mkdir $views

# one corner a session, so that each timing view carries its own corner's delays
read_db $build/6_final.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# one nominal extraction, made in the typical session and read by the others
if {$corner eq "typ"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules -cc_model 12 -max_res 50 -coupling_threshold 0.1
  write_spef $views/$top.spef
}
read_spef $views/$top.spef

# the timing view and, once, the abstract, netlist and constraints
write_timing_model -library_name ${top}_$name $views/${top}_$name.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_sdc $views/$top.sdc
}
report_worst_slack -max
report_worst_slack -min
