source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/3_1_global_place.odb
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
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]

# scan flops by place
set places [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict set places [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A synchronizer's first stage goes right ahead of its second stage, so that its output reaches no other flop or port.
set stages [dict create]
dict for {name place} $places {
  if {[regexp {^(.*)\.stage_([01])(\$.*)?$} $name -> prefix stage]} {
    dict set stages $prefix $stage $name
  }
}
set items {}
dict for {name place} $places {
  set members [list $name]
  if {[regexp {^(.*)\.stage_([01])(\$.*)?$} $name -> prefix stage] && [dict size [dict get $stages $prefix]] == 2} {
    if {$stage == 1} {
      continue
    }
    lappend members [dict get $stages $prefix 1]
  }
  lappend items [list {*}$place $members]
}

# Chains 0 to 3 take the west half and 4 to 7 the east half. Where the die centre leaves one half more than 8%
# larger, its flops nearest the centre go to the other half until the chains come within 8% of each other in length.
set items [lsort -real -index 0 $items]
set sizes [lmap item $items { llength [lindex $item 2] }]
set total [tcl::mathop::+ {*}$sizes]
set west 0
foreach item $items size $sizes {
  if {[lindex $item 0] < $centre_x} {
    incr west $size
  }
}
set split $centre_x
if {$west > 1.08 * ($total - $west)} {
  for {set last [expr {[llength $items] - 1}]} {[lindex $items $last 0] >= $centre_x} {incr last -1} {}
  for {} {$west > 1.08 * ($total - $west)} {incr last -1} {
    incr west -[lindex $sizes $last]
    set split [lindex $items $last 0]
  }
} elseif {$total - $west > 1.08 * $west} {
  for {set first 0} {[lindex $items $first 0] < $centre_x} {incr first} {}
  for {} {$total - $west > 1.08 * $west} {incr first} {
    incr west [lindex $sizes $first]
    set split [expr {[lindex $items $first 0] + 1}]
  }
}
if {$split != $centre_x} {
  puts [format "scan stitch: the halves part at x = %.1f um, not at the die centre, to hold %d and %d flops" \
    [expr {$split / [$block getDbUnitsPerMicron]}] $west [expr {$total - $west}]]
}

# Walk from a point to the nearest item left, each item a flop or a synchronizer pair.
proc walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] x y members
    lappend order {*}$members
    set items [lreplace $items $best $best]
  }
  return $order
}

# Each half has four bands of equal length from south to north, each walked from the pad of its scan input.
set chains {}
foreach half {west east} {
  set side [lmap item $items {
    if {([lindex $item 0] < $split) == ($half eq "west")} {
      set item
    } else {
      continue
    }
  }]
  set side [lsort -real -index 1 $side]
  set total 0
  foreach item $side {
    incr total [llength [lindex $item 2]]
  }
  set bands {{} {} {} {}}
  set count 0
  foreach item $side {
    set band [expr {min(3, $count * 4 / $total)}]
    lset bands $band [linsert [lindex $bands $band] end $item]
    incr count [llength [lindex $item 2]]
  }
  foreach band $bands {
    set index [llength $chains]
    set pad [[lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0] getInst]
    set box [$pad getBBox]
    set chain [walk $band [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]

    # A port register at the tail would also drive the long scan_out wire and slow its functional output, so the
    # tail moves ahead until it is a register whose output reaches no pad.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0} {
      # follow the output through the buffers that repair put in front of a pad
      set nets [list [[[$block findInst [lindex $chain $end]] findITerm Q] getNet]]
      set drives_pad 0
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[string match sg13g2_IOPad* $master]} {
            set drives_pad 1
          } elseif {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      if {!$drives_pad && ![regexp {\.stage_0(\$.*)?$} [lindex $chain $end]]} {
        break
      }
      incr end -1
    }
    lappend chains [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
  }
}

# stitch
set db [ord::get_db]
set test_mode_pad [$block findInst u_pad_test_mode]
set pad_net [[$test_mode_pad findITerm p2c] getNet]
if {$pad_net eq "NULL"} {
  error "the test_mode pad drives no net"
}

# The pad's input cell drives test_mode across the die once the scan_out gates hang on it, beyond its slew limit,
# and repair leaves a pad's output alone, so a buffer at the pad takes every load and repair can size the rest.
set test_mode_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] test_mode_buffer]
set pad_box [$test_mode_pad getBBox]
$test_mode_buffer setLocation [expr {[$pad_box xMax] + 40000}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
$test_mode_buffer setPlacementStatus PLACED
set test_mode_net [odb::dbNet_create $block test_mode_core]
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $test_mode_net
  }
}
[$test_mode_buffer findITerm A] connect $pad_net
[$test_mode_buffer findITerm X] connect $test_mode_net
set stitched 0
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  if {![llength $chain]} {
    error "scan chain $index is empty"
  }
  if {[regexp {\.stage_0(\$.*)?$} [lindex $chain end]]} {
    error "scan chain $index ends on the synchronizer stage [lindex $chain end]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set in_pad [lindex [[$scan_in getNet] getITerms] 0]
  set out_pad [lindex [[$scan_out getNet] getITerms] 0]
  set head [[$in_pad getInst] findITerm p2c]
  if {[$head getNet] eq "NULL"} {
    $head connect [odb::dbNet_create $block "scan_in_core_$index"]
  }
  set from [$head getNet]

  foreach name $chain {
    set inst [$block findInst $name]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $from
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_$stitched"]
    }
    set from [$q getNet]
    incr stitched
  }

  # Outside test mode the chain tail is functional data on a port timed by tck, so an AND with test_mode holds
  # scan_out low there, as the RTL does, and leaves no crossing from pix_clk to the port.
  set tail [[$out_pad getInst] findITerm c2p]
  set tied [$tail getNet]
  $tail disconnect
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  lassign [dict get $places [lindex $chain end]] gate_x gate_y
  $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block "scan_out_core_$index"]
  [$gate findITerm X] connect $gated
  $tail connect $gated

  # drop the tie cells and buffers that held scan_out low and now drive nothing
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {![regexp {^sg13g2_(tie|buf)} [[$driver getMaster] getName]]} {
      break
    }
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied [expr {$input eq "" ? "NULL" : $input}]
  }
}
if {$stitched != [dict size $places]} {
  error "stitched $stitched of [dict size $places] scan flops"
}

# chain list, with the length of wire between flops
set dbu [$block getDbUnitsPerMicron]
set report [open $build/scan_chains.txt w]
puts $report "# generated by flow/scan_stitch.tcl"
puts $report [format "halves part at x = %.3f um" [expr {$split / $dbu}]]
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  set length 0.0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [dict get $places $from] x0 y0
    lassign [dict get $places $to] x1 y1
    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  }
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d flops %.0f um" $index $index $index [llength $chain] $length]
  foreach name $chain {
    puts $report "  $name"
  }
  puts [format "scan chain %d: %d flops, %.0f um between flops" $index [llength $chain] $length]
}
close $report

# scan enable tree and the new scan nets
global_connect
estimate_parasitics -placement
repair_design

write_db $build/3_2_scan_stitch.odb
write_def $build/3_2_scan_stitch.def
