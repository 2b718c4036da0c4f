# Picture, seal ring, merged layout and fill of an ECO's final DEF, by the release's scripts and the kit's seal ring,
# as the release's finishing stage makes them after placing the bond pads, which the ECO's database already holds.
source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(BUILD)
set gds [file join [file dirname $build] final $top.gds]
set def $build/6_final.def
set flow [file join [file dirname [info script]] .. flow]

read_lef $tech_lef
foreach lef [concat $cell_lefs $bond_pad_lef] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# picture, drawn from the DEF by the open tool with the supply nets hidden
set picture [list \
  "read_lef $tech_lef" \
  {*}[lmap lef [concat $cell_lefs $bond_pad_lef] {list read_lef $lef}] \
  "read_def $def" \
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
exec klayout -zz -r $flow/merge_gds.py \
  -rd def=$def -rd top=$top -rd map=$layer_map \
  -rd lefs=[join [concat $tech_lef $cell_lefs $bond_pad_lef] " "] \
  -rd gds=[join $cell_gds " "] -rd seal=$build/6_final_sealring.gds \
  -rd output=$build/6_final_merged.gds >@ stdout 2>@ stderr

# metal and Activ fill in tiles, inside the seal ring, with the square sizes that FILL_OPTIONS may give
set fill_options [expr {[info exists ::env(FILL_OPTIONS)] ? $::env(FILL_OPTIONS) : {}}]
exec klayout -zz -r $flow/fill_gds.py -rd source=$build/6_final_merged.gds -rd output=$gds \
  -rd threads=[thread_count] {*}$fill_options >@ stdout 2>@ stderr
file delete $build/6_final_merged.gds
