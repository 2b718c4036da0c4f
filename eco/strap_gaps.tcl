source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(BUILD)
set released $::env(RELEASED)

read_db $released/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {round($core_llx * $dbu)}]
set core_x1 [expr {round(($core_llx + $core_width) * $dbu)}]

# The kit wants a slit in any plate of metal wider than 30 um (Slt.c), and the supply pad straps are 65 um wide.
# Each strap is cut into strips by gaps that run from the pad to the ring. The gaps stop at every via array on
# the strap, so that the arrays keep their cuts and enclosures.
set plate_limit [expr {round(30.0 * $dbu)}]
set strip_limit [expr {round(28.0 * $dbu)}]
set gap [expr {round(3.0 * $dbu)}]
set grid [expr {round(0.005 * $dbu)}]
set shortest_run [expr {round(5.0 * $dbu)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# spans along the strap that stay whole, merged
proc merged_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# strip edges across the strap, on the manufacturing grid
proc strip_edges {low high} {
  global gap strip_limit grid
  set width [expr {$high - $low}]
  set count [expr {int(ceil(double($width + $gap) / ($strip_limit + $gap)))}]
  set strip [expr {($width - ($count - 1) * $gap) / $count / $grid * $grid}]
  set edges {}
  set start $low
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {$index == $count - 1 ? $high : $start + $strip}]
    lappend edges [list $start $end]
    set start [expr {$end + $gap}]
  }
  return $edges
}

# a box from positions along and across the strap
proc strap_box {along across run_in_x} {
  lassign $along a0 a1
  lassign $across c0 c1
  if {$run_in_x} {
    return [list $a0 $c0 $a1 $c1]
  }
  return [list $c0 $a0 $c1 $a1]
}

set cut_straps 0
set strips_made 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set plates {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lappend vias [list $box [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } elseif {[$sbox getDX] > $plate_limit && [$sbox getDY] > $plate_limit} {
        lappend plates [list $swire $sbox]
      }
    }
  }

  foreach plate $plates {
    lassign $plate swire sbox
    set layer [$sbox getTechLayer]
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    lassign $box x0 y0 x1 y1

    # west and east straps run in x, north and south ones in y
    set run_in_x [expr {$x1 <= $core_x0 || $x0 >= $core_x1}]
    set along [expr {$run_in_x ? [list $x0 $x1] : [list $y0 $y1]}]
    set across [expr {$run_in_x ? [list $y0 $y1] : [list $x0 $x1]}]

    set whole {}
    foreach via $vias {
      lassign $via via_box bottom top
      if {[$layer getName] ni [list $bottom $top] || ![overlaps $via_box $box]} {
        continue
      }
      lassign $via_box vx0 vy0 vx1 vy1
      if {$run_in_x} {
        lappend whole [list [expr {max($vx0, $x0)}] [expr {min($vx1, $x1)}]]
      } else {
        lappend whole [list [expr {max($vy0, $y0)}] [expr {min($vy1, $y1)}]]
      }
    }
    # a run of strips shorter than a few microns joins the whole span beside it
    set whole [merged_spans $whole]
    if {[llength $whole] > 0} {
      lassign $along low high
      if {[lindex $whole 0 0] - $low < $shortest_run} {
        lset whole 0 0 $low
      }
      if {$high - [lindex $whole end 1] < $shortest_run} {
        lset whole end 1 $high
      }
    }

    set pieces {}
    set start [lindex $along 0]
    foreach span $whole {
      lassign $span low high
      if {$low > $start} {
        foreach edges [strip_edges {*}$across] {
          lappend pieces [strap_box [list $start $low] $edges $run_in_x]
        }
      }
      lappend pieces [strap_box $span $across $run_in_x]
      set start $high
    }
    if {$start < [lindex $along 1]} {
      foreach edges [strip_edges {*}$across] {
        lappend pieces [strap_box [list $start [lindex $along 1]] $edges $run_in_x]
      }
    }

    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    foreach piece $pieces {
      odb::dbSBox_create $swire $layer {*}$piece $shape
    }
    incr cut_straps
    incr strips_made [llength $pieces]
    puts [format "strap %s %s %.3f %.3f %.3f %.3f: %d pieces, %d kept whole" $net_name [$layer getName] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [llength $pieces] [llength $whole]]
  }
}
puts "straps cut: $cut_straps, pieces: $strips_made"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
