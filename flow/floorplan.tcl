source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with scan twins
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {[regexp {^sg13g2_df} [$master getName]] && $twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set needed_height [expr {($macro_area + $cell_area) / $utilization / $core_width}]
puts [format "cell area %.0f um2 with %d scan twins, settings hold %.0f um2" $cell_area $flop_count $stdcell_area]
puts [format "core %.2f x %.2f um, %.2f um tall would give %.1f%%" $core_width $core_height $needed_height [expr {100.0 * $utilization}]]
if {abs($cell_area - $stdcell_area) > 0.05 * $stdcell_area} {
  puts "warning: cell area differs from stdcell_area in settings.tcl by more than 5%"
}

# die and core
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# the platform's pad abstracts define no sites, so the rows use sites made to the pad and corner sizes
make_fake_io_site -name $io_site -width $io_site_width -height $io_length
make_fake_io_site -name $io_corner_site -width $io_length -height $io_length
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site $io_corner_site -offset $io_offset

set pad_file [open $pad_order_file]
gets $pad_file
set pads [dict create]
while {[gets $pad_file line] >= 0} {
  lassign [split [string trim $line] ,] edge name
  if {[$block findInst $name] eq "NULL"} {
    error "pad $name of $pad_order_file is not in the netlist"
  }
  dict lappend pads $edge $name
}
close $pad_file

set row_start [expr {$io_offset + $io_length}]
set row_length(south) [expr {$die_width - 2 * $row_start}]
set row_length(north) $row_length(south)
set row_length(west) [expr {$die_height - 2 * $row_start}]
set row_length(east) $row_length(west)
set row_name [dict create south IO_SOUTH north IO_NORTH west IO_WEST east IO_EAST]

# the south row is full, so its pads abut with a filler at each supply pad, the others are spread evenly
dict for {edge names} $pads {
  set supply {}
  foreach name $names {
    lappend supply [regexp $supply_pad_pattern [[[$block findInst $name] getMaster] getName]]
  }
  set used [expr {[llength $names] * $pad_width}]
  for {set i 1} {$i < [llength $names]} {incr i} {
    if {[lindex $supply $i] || [lindex $supply [expr {$i - 1}]]} {
      set used [expr {$used + $supply_pad_gap}]
    }
  }
  if {$used > $row_length($edge)} {
    error [format "the %s pads need %.1f um, the row has %.1f um" $edge $used $row_length($edge)]
  }
  set pitch [expr {floor($row_length($edge) / [llength $names])}]
  if {$edge eq "south"} {
    set location [expr {$row_start + floor(($row_length($edge) - $used) / 2.0)}]
  } else {
    set location [expr {$row_start + floor(($pitch - $pad_width) / 2.0)}]
  }
  for {set i 0} {$i < [llength $names]} {incr i} {
    if {$edge eq "south" && $i > 0 && ([lindex $supply $i] || [lindex $supply [expr {$i - 1}]])} {
      set location [expr {$location + $supply_pad_gap}]
    }
    place_pad -row [dict get $row_name $edge] -location $location [lindex $names $i]
    if {$edge eq "south"} {
      set location [expr {$location + $pad_width}]
    } else {
      set location [expr {$location + $pitch}]
    }
  }
}

place_corners $io_corner
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_io_terminals */pad
remove_io_rows

# line buffer columns and spine macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_lbuf[./]u_bank_([0-9]+)[./]u_macro$} $name -> index]} {
    dict set macros $index $inst
  } elseif {[regexp {(u_stats_1|u_stats_2|u_field)[./]u_macro$} $name -> wrapper]} {
    dict set macros $wrapper $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}

set bank_width [expr {double([[[dict get $macros 0] getMaster] getWidth]) / $dbu}]
set spine_llx [expr {$core_llx + $bank_width}]
set spine_urx [expr {$core_urx - $bank_width}]
set placed {}
foreach {column stack top_y} [list \
    west $lbuf_west $core_ury \
    east $lbuf_east $core_ury \
    spine $spine_stack [expr {$core_ury - $spine_north_band}]] {
  set y $top_y
  set above ""
  foreach {orient key} [lreverse $stack] {
    set inst [dict get $macros $key]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$above eq "R0" && $orient eq "MX"} {
      set y [expr {$y - $macro_channel}]
    } elseif {$above ne ""} {
      set y [expr {$y - $macro_gap}]
    }
    set y [expr {$core_lly + floor(($y - $height - $core_lly) / $row_height + 1e-9) * $row_height}]
    switch $column {
      west {set x $core_llx}
      east {set x [expr {floor(($core_urx - $width) / $site_width + 1e-9) * $site_width}]}
      spine {set x [expr {floor(($spine_llx + $spine_urx - $width) / 2.0 / $site_width) * $site_width}]}
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set above $orient
  }
}
if {[llength $placed] != [dict size $macros]} {
  error "placed [llength $placed] of [dict size $macros] macros"
}

# keep-outs around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set core_box [list [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  set llx [expr {max([$box xMin] - $halo, [lindex $core_box 0])}]
  set lly [expr {max([$box yMin] - $halo, [lindex $core_box 1])}]
  set urx [expr {min([$box xMax] + $halo, [lindex $core_box 2])}]
  set ury [expr {min([$box yMax] + $halo, [lindex $core_box 3])}]
  odb::dbBlockage_create $block $llx $lly $urx $ury
}

# south band for the receiver and formatter, beside their pads
set band_top [expr {round($core_ury * $dbu)}]
foreach inst $placed {
  set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
}
set die_middle [expr {round($die_width / 2.0 * $dbu)}]
foreach {unit half} $south_band {
  set region [odb::dbRegion_create $block ${unit}_band]
  if {$half eq "west"} {
    odb::dbBox_create $region [lindex $core_box 0] [lindex $core_box 1] $die_middle $band_top
  } else {
    odb::dbBox_create $region $die_middle [lindex $core_box 1] [lindex $core_box 2] $band_top
  }
  $region setRegionType INCLUSIVE
}

# legal macros
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
    error "macro $name leaves the core"
  }
  if {[$box xMin] % round($site_width * $dbu) != 0 || [$box yMin] % round($track_y_pitch * $dbu) != 0} {
    error "macro $name is off the track grid"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
