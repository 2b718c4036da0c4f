source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# SRAM views limited to their tables
# The SRAM views allow 1 ns of slew at every pin, but their tables end at 0.5952 ns (slow) and 0.38 ns (fast), and
# sign-off holds the pins to that range. Run-time copies carry it as the default limit.
set sram_slew_limits {slow 0.5952 fast 0.38}
set view_dir $build/5_3_eco_liberty
file mkdir $view_dir
foreach corner {slow fast} {
  set eco_libs($corner) {}
  foreach lib [set ${corner}_libs] {
    if {[string match RM_IHPSG13_* [file tail $lib]]} {
      set source [open $lib]
      set text [read $source]
      close $source
      if {![regsub {default_max_transition\s*:\s*[0-9.]+\s*;} $text \
          "default_max_transition : [dict get $sram_slew_limits $corner] ;" text]} {
        error "no default_max_transition in $lib"
      }
      set lib $view_dir/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy $text
      close $copy
    }
    lappend eco_libs($corner) $lib
  }
}

read_db $build/5_2_detail_route.odb
foreach corner {slow fast} {
  foreach lib $eco_libs($corner) {
    read_liberty $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  define_scene $corner -liberty $eco_libs($corner)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_ports *]]
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets [list $scan_enable_net scan_enable_*]]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM gate areas on every layer
# The SRAM abstracts give each input's gate area on Metal3 alone, so the router's check skips the Metal2 wire at
# the pin, which sign-off counts. Each such pin gets the same area with no layer.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {![$mterm hasDefaultAntennaModel]} {
        continue
      }
      set model [$mterm getDefaultAntennaModel]
      set areas [$model getGateArea]
      if {[llength $areas] && [lsearch -index 1 $areas NULL] < 0} {
        $model addGateAreaEntry [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 0}]]
      }
    }
  }
}

# Sign-off times each corner on the nominal extraction with its capacitance scaled by 1.12 (slow) and 0.88
# (fast), so each scene reads a copy scaled the same way.
set capacitance_scale {slow 1.12 fast 0.88}
proc read_corner_parasitics {spef} {
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  foreach {corner scale} $::capacitance_scale {
    if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF in $spef"
    }
    set copy [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# extracted parasitics of the routed design
# The port pins reach their pads only in the final stage, so the port nets are open here and the extraction is
# told to keep them.
extract_parasitics -allow_connection_faults -ext_model_file $extraction_rules
read_corner_parasitics $build/5_3_eco_routed.spef

puts "eco before repair"
foreach scene [get_scenes] {
  report_checks -path_delay min_max -scenes $scene -format slack_only
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
}

# pins, masters and places of each routed net
set block [ord::get_db_block]
proc net_layout {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}
set routed {}
set masters {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    dict set routed [$net getName] [net_layout $net]
  }
}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# repair
remove_fillers
global_route -start_incremental
# Sign-off scales the nominal extraction by 1.12 at the slow corner, so 15 % of each slew and load limit is kept.
set limit_margin 15
repair_design -slew_margin $limit_margin -cap_margin $limit_margin

# SRAM inputs with a slow edge from further up
# Slew repair sizes each driver for its own load, so an SRAM input whose edge is slow from further up the path can
# stay over the margin. A buffer beside such a pin sharpens its edge.
set sram_pin_slew [expr {(1.0 - $limit_margin / 100.0) * [dict get $sram_slew_limits slow]}]
set sram_pin_buffer sg13g2_buf_4
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
set sharpened 0
foreach pin $sram_inputs {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $sram_pin_slew} {
    insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin -buffer_name sram_slew -net_name sram_slew
    incr sharpened
  }
}
puts "eco sram inputs sharpened: $sharpened"

# setup and hold
repair_timing -setup -setup_margin $eco_setup_margin

# The host bus paths were balanced between hold and setup at repair, so hold repair leaves them alone.
set host_bus_names [lmap cell [get_fanin -to [get_ports $host_bus_ports] -flat -only_cells] {get_full_name $cell}]
# the fan-in holds the top instance too, which has no name
set host_bus_cells [get_cells [lsearch -all -inline -not -exact $host_bus_names {}]]
set host_bus_nets [get_nets -of_objects [get_pins -of_objects $host_bus_cells]]
set_dont_touch $host_bus_cells
set_dont_touch $host_bus_nets
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $host_bus_cells
unset_dont_touch $host_bus_nets

# new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved, and nets that break an antenna rule
set touched {}
dict for {name pins} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_layout $net] ne $pins} {
    lappend touched $name
  }
}
set antenna_report $build/5_3_eco_antenna_routed.rpt
check_antennas -report_file $antenna_report
set report [open $antenna_report]
foreach {line name} [regexp -all -inline -line {^Net:\s*(\S+)} [read $report]] {
  if {$name ni $touched} {
    lappend touched $name
  }
}
close $report
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco nets rerouted: [llength $touched]"
global_route -end_incremental

# antennas on the new routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement

# fill cells and detailed route
filler_placement $fill_cells
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/5_3_eco_drc.rpt -verbose 1

set report [open $build/5_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"

global_connect
set antenna_count [check_antennas -report_file $build/5_3_eco_antenna.rpt]
puts "antenna violations: $antenna_count"

# timing on the rerouted design
extract_parasitics -allow_connection_faults -ext_model_file $extraction_rules
read_corner_parasitics $build/5_3_eco.spef
puts "eco after repair"
report_design_area
foreach scene [get_scenes] {
  report_checks -path_delay min_max -scenes $scene -format slack_only
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 3 -scenes slow
report_checks -path_delay min -group_path_count 3 -scenes fast

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def

if {$violations > 0 || $antenna_count > 0} {
  error "the router left $violations violations and $antenna_count antenna violations,\
    listed in $build/5_3_eco_drc.rpt and $build/5_3_eco_antenna.rpt"
}
