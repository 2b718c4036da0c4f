# Lists every cell with an output that drives no load in a final database, and fails if there is one.
# It runs in the open tool, since the router can't read a database that the open tool wrote.
source [file join [file dirname [info script]] unloaded.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
dict for {type count} [physical_only_counts $block] {
  puts "physical-only, left out: $count $type"
}
set found [unloaded_outputs $block]
set report [open $::env(REPORT) w]
puts $report "# cells with an output that drives no load in $::env(ODB), written by eco/check_unloaded.tcl"
puts $report "# instance master pin net"
foreach item $found {
  lassign $item inst pin net
  set line "$inst [[[$block findInst $inst] getMaster] getName] $pin [expr {$net eq "" ? "-" : $net}]"
  puts $report $line
  puts "unloaded: $line"
}
close $report
puts "cells checked: [llength [$block getInsts]], outputs without a load: [llength $found]"
if {[llength $found]} {
  exit 1
}
