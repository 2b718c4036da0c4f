source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)
set gds [file join [file dirname $build] final $top.gds]

read_db $build/5_3_eco.odb
read_lef $bond_pad_lef
set block [ord::get_db_block]

# bond pads, joined to the nets of the pads' pad pins
# the port nets are held dont_touch since placement, and no bond pad can join such a net
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $bond_pad -offset $bond_pad_offset {*}$pads
set bond_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bond_pad} {
    incr bond_count
  }
}
if {$bond_count != [llength $pads]} {
  error "$bond_count bond pads for [llength $pads] pads"
}
puts "bond pads: $bond_count"

# The bond pads give each port a second pin, which the router's checker refuses, and both lie on
# TopMetal2, where no signal may run. Each signal port keeps one pin, over its bond pad on TopMetal1.
set pin_layer [[[ord::get_db] getTech] findLayer $top_signal_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set largest {}
  set largest_area 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set area [expr {double([$box dx]) * [$box dy]}]
      if {$area > $largest_area} {
        set largest [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set largest_area $area
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer {*}$largest
  $bpin setPlacementStatus FIRM
}

global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# picture, drawn from the DEF by the open tool with the supply nets hidden
set picture [list \
  "read_lef $tech_lef" \
  {*}[lmap lef [concat $cell_lefs $bond_pad_lef] {list read_lef $lef}] \
  "read_def $build/6_final.def" \
  "save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png"]
exec env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit << [join $picture \n] >@ stdout 2>@ stderr

# seal ring of the kit over the whole die, whose height runs along x
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {double([$die dx]) / $dbu}]
set die_y [expr {double([$die dy]) / $dbu}]
set klayout [list env PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_tech klayout -n sg13g2 -zz]
exec {*}$klayout -r $klayout_tech/tech/scripts/sealring.py \
  -rd width=$die_y -rd height=$die_x -rd output=$build/6_final_sealring.gds >@ stdout 2>@ stderr

# layout of every cell, pad and memory under the routed design
file mkdir [file dirname $gds]
set scripts [file dirname [info script]]
exec klayout -zz -r $scripts/merge_gds.py \
  -rd def=$build/6_final.def -rd top=$top -rd map=$layer_map \
  -rd lefs=[join [concat $tech_lef $cell_lefs $bond_pad_lef] " "] \
  -rd gds=[join $cell_gds " "] -rd seal=$build/6_final_sealring.gds \
  -rd output=$build/6_final_merged.gds >@ stdout 2>@ stderr

# metal and Activ fill in tiles, inside the seal ring
exec klayout -zz -r $scripts/fill_gds.py -rd source=$build/6_final_merged.gds -rd output=$gds \
  -rd threads=[thread_count] >@ stdout 2>@ stderr
file delete $build/6_final_merged.gds
