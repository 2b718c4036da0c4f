source [file join [file dirname [info script]] .. flow settings.tcl]
set out $::env(OUT)
file mkdir $out

# design
if {[file extension $::env(DB)] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $bond_pad_lef
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_pads {sg13g2_IOPadVdd sg13g2_IOPadVss}

proc microns {values} {
  global dbu
  lmap value $values { format %.4f [expr {double($value) / $dbu}] }
}

# supply shapes by role: rails, straps, ring, pad connections, via stacks, and the pins of cells, macros and pads
set shapes [open $out/shapes.csv w]
puts $shapes "net,kind,layer,cut_layer,xlo,ylo,xhi,yhi,cuts,cut_area,owner,role"
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $supply_pads} {
    set box [$inst getBBox]
    lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {box boxes} {
  lassign $box xlo ylo xhi yhi
  foreach other $boxes {
    lassign $other oxlo oylo oxhi oyhi
    if {$xlo < $oxhi && $xhi > $oxlo && $ylo < $oyhi && $yhi > $oylo} {
      return 1
    }
  }
  return 0
}
proc inside {box boxes} {
  lassign $box xlo ylo xhi yhi
  foreach other $boxes {
    lassign $other oxlo oylo oxhi oyhi
    if {$xlo >= $oxlo && $xhi <= $oxhi && $ylo >= $oylo && $yhi <= $oyhi} {
      return 1
    }
  }
  return 0
}

# rails by row boundary, so that a cell pin's bar on the rail is left out and its fingers are kept
set rail_bands [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_bands "$net_name [$sbox yMin] [$sbox yMax]" 1
      }
    }
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set pad_straps {}
  set rings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails $box
      } elseif {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE" && [overlaps $box $pad_boxes]} {
        lappend pad_straps $box
      } elseif {![$sbox isVia] && [$sbox getWireShapeType] eq "RING"} {
        lappend rings $box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set type [$sbox getWireShapeType]
      set owner [expr {[inside $box $pad_boxes] ? "pad" : "grid"}]
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$type eq "FOLLOWPIN"} {
          set role rail
        } elseif {$type eq "RING"} {
          set role ring
        } elseif {$type eq "DRCFILL"} {
          set role "stack metal"
        } elseif {[overlaps $box $pad_boxes]} {
          set role "pad strap"
        } elseif {$layer eq "Metal5"} {
          set role "macro strap"
        } elseif {$type eq "STRIPE"} {
          set role strap
        } else {
          error "$net_name $layer wire of shape type $type at [microns $box] has no role"
        }
        puts $shapes [join [list $net_name wire $layer - {*}[microns $box] 0 0 $owner $role] ,]
        continue
      }
      set cuts 0
      set area 0.0
      set metals {}
      foreach shape [$sbox getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          set area [expr {$area + double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin]) / $dbu / $dbu}]
        } else {
          lappend metals [$layer getName]
        }
      }
      set metals [lsort -unique $metals]
      if {[overlaps $box $pad_boxes] || [overlaps $box $pad_straps]} {
        set role "pad via"
      } elseif {$type eq "RING" || [overlaps $box $rings]} {
        set role "ring via"
      } elseif {$cut_layer eq "TopVia2"} {
        set role "strap via"
      } elseif {[overlaps $box $rails]} {
        set role "rail stack"
      } elseif {[overlaps $box $macro_boxes]} {
        set role "macro via"
      } else {
        set role "strap via"
      }
      puts $shapes [join [list $net_name via [join $metals /] $cut_layer {*}[microns $box] $cuts [format %.5f $area] $owner $role] ,]
    }
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set core [string match CORE* [$master getType]]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$core && [dict exists $rail_bands "$net_name [$rect yMin] [$rect yMax]"]} {
          continue
        }
        if {$core} {
          set kind cell
          set role "cell pin"
        } elseif {[$master getType] eq "BLOCK"} {
          set kind macro
          set role "macro pin"
        } else {
          set kind pad
          set role "pad pin"
        }
        puts $shapes [join [list $net_name pin [$layer getName] - {*}[microns $box] 0 0 $kind $role] ,]
      }
    }
  }
}
close $shapes
puts "shapes written to $out/shapes.csv"

if {![info exists ::env(SAIF)]} {
  exit
}

# typical power from the activity of a gate-level run
foreach lib [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_sdc $::env(SDC)
estimate_parasitics -placement
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation
report_power > $out/power.rpt
report_power

# the pads' own current is left out, as sign-off does
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# Before the clock tree is built, one cell drives the whole pixel clock net and would draw all of its switching
# current from one rail. The switching power of every net with more than 1000 sinks is moved to the sinks, near
# which the tree's buffers will stand. A built tree leaves no such net.
set fanout_limit 1000
set notes [open $out/notes.txt w]
report_power -instances [get_cells *] -digits 6 > $out/instances.rpt
set switching [dict create]
set total [dict create]
set report [open $out/instances.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*[-0-9.e+]+\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+(\S+)$} $line -> sw all name]} {
    dict set switching $name $sw
    dict set total $name $all
  }
}
close $report
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set driver [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal] && ![string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  if {$driver eq "" || [llength $sinks] <= $fanout_limit || ![dict exists $switching $driver]} {
    continue
  }
  set share [expr {[dict get $switching $driver] / [llength $sinks]}]
  dict set total $driver [expr {[dict get $total $driver] - [dict get $switching $driver]}]
  foreach sink $sinks {
    dict set total $sink [expr {[dict get $total $sink] + $share}]
  }
  set note [format "clock tree estimate: %.3f mW of %s spread over %d sinks of %s" \
    [expr {[dict get $switching $driver] * 1e3}] $driver [llength $sinks] [$net getName]]
  puts $note
  puts $notes $note
  set_pdnsim_inst_power -inst $driver -power [dict get $total $driver]
  foreach sink [lsort -unique $sinks] {
    set_pdnsim_inst_power -inst $sink -power [dict get $total $sink]
  }
}
close $notes

# sources on the core-side TopMetal1 rail of each supply pad's own pin
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach net_name {VDD VSS} master_name {sg13g2_IOPadVdd sg13g2_IOPadVss} volts {1.2 0.0} {
  set sources [open $out/$net_name.src w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set transform [$inst getTransform]
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm [string tolower $net_name]] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set x [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
        set distance [expr {hypot($x - $die_x, $y - $die_y)}]
        set size [expr {min([$rect xMax] - [$rect xMin], [$rect yMax] - [$rect yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $size]
        }
      }
    }
    if {$best eq ""} {
      error "[$inst getName] has no TopMetal1 shape on its [string tolower $net_name] pin"
    }
    lassign $best distance x y size
    puts $sources [format "%.3f, %.3f, %.3f, %s" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$size / $dbu}] $volts]
  }
  close $sources

  analyze_power_grid -net $net_name -vsrc $out/$net_name.src -enable_em \
    -em_outfile $out/$net_name.em.csv -voltage_file $out/$net_name.volt.csv
}
