source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc constraints/$::env(MODE).sdc

# endpoints without a check in this mode
with_output_to_variable report {
  check_setup -unconstrained_endpoints -verbose
}
set endpoints [open $::env(ENDPOINTS) w]
foreach line [split $report \n] {
  if {[string match "  *" $line]} {
    puts $endpoints [string trim $line]
  }
}
close $endpoints
