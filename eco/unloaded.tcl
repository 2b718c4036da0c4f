# Cells with an output that drives no load, found in an odb database by both the router and the open tool.
# Physical-only cells are left out by their master's class: fill and decap (CORE SPACER), taps (CORE WELLTAP),
# antenna diodes (CORE ANTENNACELL), end caps, pad fillers and corners (PAD SPACER) and bond pads (COVER).
proc physical_only {master} {
  set type [$master getType]
  expr {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL PAD_SPACER COVER COVER_BUMP}
        || [string match ENDCAP* $type]}
}

# Each signal output of a cell is loaded if its net reaches another cell's pin or a port.
# The result lists {instance pin net} for every output without a load; net is "" for an unconnected pin.
proc unloaded_outputs {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {OUTPUT INOUT}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend found [list [$inst getName] [$mterm getName] ""]
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend found [list [$inst getName] [$mterm getName] [$net getName]]
      }
    }
  }
  return $found
}

# physical-only cells by class, for the report
proc physical_only_counts {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      dict incr counts [$master getType]
    }
  }
  return $counts
}
