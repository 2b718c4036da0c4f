source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] unloaded.tcl]
set build $::env(BUILD)
set released $::env(RELEASED)

# release 1.1's final layout, in the router's database that its final DEF and sign-off's database were written from
read_db $released/6_final.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Cells whose outputs drive nothing are removed, and then each cell that drove only removed cells, until none is
# left. Every removed cell is listed with the round and the cells that its output reached before the ECO.
set record [open $build/removed_cells.txt w]
puts $record "# cells removed by eco/unloaded_cells.tcl from $released/6_final.odb"
puts $record "# round instance master input_nets output_net loads_before"
set removed {}
set removed_nets {}
set inputs {}
set round 0
while {[llength [set found [unloaded_outputs $block]]]} {
  incr round
  set names [lsort -unique [lmap item $found {lindex $item 0}]]
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    # a cell with a loaded output beside an unloaded one serves the function, and is left for a look by hand
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}
          && [lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $found $name] [$mterm getName]] < 0} {
        error "$name ([$master getName]) drives a load on [$mterm getName] beside an unloaded output"
      }
    }
    set in_nets {}
    set out_net "-"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend in_nets [$net getName]
        lappend inputs [$net getName]
      } elseif {[$iterm isOutputSignal]} {
        set out_net [$net getName]
      }
    }
    set before [expr {[dict exists $removed_nets $name] ? [dict get $removed_nets $name] : "-"}]
    puts $record "$round $name [$master getName] [join $in_nets ,] $out_net $before"
    lappend removed $name
    # the cells that this one drove, for the next round's record
    foreach net_name $in_nets {
      set net [$block findNet $net_name]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend removed_nets [[$other getInst] getName] $name
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$out_net ne "-"} {
      set net [$block findNet $out_net]
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "round $round: removed [llength $names] cells"
}
close $record
if {![llength $removed]} {
  error "no cell with an unloaded output in $released/6_final.odb"
}
puts "unloaded cells removed: [llength $removed] in $round rounds"

# the nets that lost a load and are still there are routed again
set touched {}
foreach name [lsort -unique $inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
puts "nets rerouted: [llength $touched] ([join [lmap net $touched {$net getName}] {, }])"

global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# the removed cells' sites get fill cells; the other fill cells stay where they are
set fill_before [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? 1 : [continue]}}]]
filler_placement $fill_cells
set fill_after [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? 1 : [continue]}}]]
puts "fill cells added: [expr {$fill_after - $fill_before}]"
check_placement
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/6_final_drc.rpt -verbose 1
set report [open $build/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
global_connect
set antenna_count [check_antennas -report_file $build/6_final_antenna.rpt]
puts "router violations: $violations, antenna violations: $antenna_count"

set left [unloaded_outputs $block]
puts "outputs without a load after the ECO: [llength $left]"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

if {$violations > 0 || $antenna_count > 0 || [llength $left] > 0} {
  error "the ECO left $violations router violations, $antenna_count antenna violations and [llength $left] unloaded outputs"
}
