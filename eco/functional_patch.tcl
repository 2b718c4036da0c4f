source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] unloaded.tcl]
set build $::env(BUILD)
set released $::env(RELEASED)
set patch_file $::env(PATCH)
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# the released final layout, in the router's database that its final DEF was written from
read_db $released/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc sinks {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# A leaf joins its register's output net, or, where that net is at the fanout limit, the net of the buffer below
# it with the fewest loads.
proc leaf_net {net} {
  global max_fanout
  if {[sinks $net] < $max_fanout} {
    return $net
  }
  set best NULL
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set below [$out getNet]
          lappend queue $below
          if {[sinks $below] < $max_fanout && ($best eq "NULL" || [sinks $below] < [sinks $best])} {
            set best $below
          }
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "[$net getName] and every buffer below it are at the fanout limit of $max_fanout"
  }
  return $best
}

# patch
set nets [dict create]
set added {}
set touched {}
set record [open $build/patch_record.txt w]
puts $record "# changes of eco/functional_patch.tcl to $released/6_final.odb"
set source [open $patch_file]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    leaf {
      lassign $line kind name inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "leaf $inst_name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "leaf $inst_name/$pin has no net"
      }
      set net [leaf_net $net]
      dict set nets $name $net
      lappend touched [$net getName]
      puts $record "leaf $inst_name/$pin [$net getName]"
    }
    cell {
      lassign $line kind name master_name pins
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      foreach {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
          dict set nets $net_name [odb::dbNet_create $block $net_name]
          lappend touched $net_name
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
      }
      puts $record "cell $name $master_name $pins"
    }
    register {
      lassign $line kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "register $inst_name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $nets $net_name]
      lappend touched [$old getName]
      puts $record "register $inst_name/$pin [$old getName] -> [[dict get $nets $net_name] getName]"
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
close $source
puts "patch cells added: [llength $added]"

# The old cone's cells that now drive nothing are removed, round by round.
set removed {}
set round 0
while {[llength [set found [unloaded_outputs $block]]]} {
  incr round
  foreach name [lsort -unique [lmap item $found {lindex $item 0}]] {
    set inst [$block findInst $name]
    set out_net NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend touched [$net getName]
      } elseif {[$iterm isOutputSignal]} {
        set out_net $net
      }
    }
    puts $record "removed $round $name [[$inst getMaster] getName]"
    lappend removed $name
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
}
close $record
puts "old cone cells removed: [llength $removed] in $round rounds"

# Every new cell starts at the centre of the layout's cells that the patch connects to, and then moves to the
# centre of its own neighbours, new ones included, over a few passes. It is then legalized with every other cell
# locked.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set xs {}
set ys {}
foreach inst $added {
  foreach other [neighbours $inst] {
    if {$other ni $added} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set start_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set start_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
foreach inst $added {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# the nets whose pins changed are routed again
set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
puts "nets rerouted: [llength $touched]"
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
filler_placement $fill_cells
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

# slack of the patched register, on the nominal extraction, at both corners
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  define_scene $corner -liberty [set ${corner}_libs]
}
extract_parasitics -allow_connection_faults -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set source [open $patch_file]
foreach line [split [read $source] \n] {
  if {[lindex $line 0] eq "register"} {
    set pin [get_pins [lindex $line 1]/[lindex $line 2]]
    report_checks -path_delay max -through $pin -scenes slow
    report_checks -path_delay min -through $pin -scenes fast
  }
}
close $source
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

if {$violations > 0 || $antenna_count > 0 || [llength $left] > 0} {
  error "the ECO left $violations router violations, $antenna_count antenna violations and [llength $left] unloaded outputs"
}
