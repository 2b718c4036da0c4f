source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/3_3_detail_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_ports *]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan enable sinks
# Placement left the enable as a deep mesh of buffers and inverter pairs, so those cells are taken out and every
# sink goes back on the enable net before a tree is built anew.
set scan_enable [$block findNet $scan_enable_net]
if {$scan_enable eq "NULL"} {
  error "no scan enable net $scan_enable_net"
}
set nets [list $scan_enable 0]
set old_cells {}
set sinks {}
while {[llength $nets]} {
  set nets [lassign $nets net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        }
      }
    } elseif {$inverted} {
      error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}
puts [format "scan enable: %d sinks, %d old cells taken out" [llength $sinks] [llength $old_cells]]

# Split a list of {x y pin} at the median of its longer side, with the first part a whole number of groups, until
# every group holds at most size pins.
proc cluster {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set split [expr {$size * (($groups + 1) / 2)}]
  concat [cluster [lrange $items 0 $split-1] $size] [cluster [lrange $items $split end] $size]
}

# scan enable tree
set items [lmap iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [sta::db_to_sta_pin $iterm]
}]
set level 0
while {[llength $items] > $max_fanout} {
  set next {}
  foreach group [cluster $items $max_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap item $group {lindex $item 2}] \
      -location [list $x $y] -buffer_name scan_enable_$level -net_name scan_enable_$level]
    lappend next [list $x $y [get_pins -of_objects $buffer -filter "direction == input"]]
  }
  puts [format "scan enable: level %d, %d buffers" $level [llength $next]]
  set items $next
  incr level
}
insert_buffer -buffer_cell $scan_enable_root_buffer -net [get_nets $scan_enable_net] -buffer_name scan_enable_root \
  -net_name scan_enable_root

# clock trees
clock_tree_synthesis -sink_clustering_size $max_fanout -max_skew $cts_max_skew

# Where the tree builder left a small clock net on its driver alone, a buffer gives it a tree.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers [lmap iterm [$net getITerms] {
    expr {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {[llength $registers]} {
    puts "clock tree: [$net getName] gets a buffer for [llength $registers] registers"
    insert_buffer -buffer_cell $cts_small_net_buffer -net [sta::db_to_sta_net $net] -buffer_name clock_small
  }
}

# The south bands take their members alone, so a tree buffer or inverter whose loads all lie in one band joins it, or
# legalizing leaves it above the band, hundreds of microns from its loads. Cells that drive only such cells follow.
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match scan_enable_* [$inst getName]])} {
      continue
    }
    set regions [lsort -unique [lmap iterm [$net getITerms] {
      expr {$iterm eq $output ? [continue] : [[$iterm getInst] getRegion]}
    }]]
    if {[llength $regions] == 1 && $regions ne "NULL"} {
      $regions addInst $inst
      incr joined
    }
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# tree and slow corner timing
estimate_parasitics -placement
report_cts
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
