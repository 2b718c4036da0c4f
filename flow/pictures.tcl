source [file join [file dirname [info script]] settings.tcl]
set images $::env(IMAGES)
set map_width 800
file mkdir $images

# placed design before routing, drawn by the open tool with the nets hidden
read_lef $tech_lef
foreach lef [concat $cell_lefs $bond_pad_lef] {
  read_lef $lef
}
read_def $::env(DEF)

set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
save_image -width $map_width {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
  $images/placement_density.png
save_image -width $map_width {*}$hidden -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $images/congestion.png
