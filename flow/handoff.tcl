source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

# final layout after the ECO
# The sign-off database is written by the open tool from this DEF, and the router can't read that database.
read_lef $tech_lef
foreach lef [concat $cell_lefs $bond_pad_lef] {
  read_lef $lef
}
read_def $::env(DEF)

# Only this corner's libraries are read, since with a second corner in the session a timing view can take the
# other corner's delays, and a fast view with slow clock-to-output delays hides hold misses at the board.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

if {$::env(VIEW) eq "layout"} {
  write_verilog $views/$top.v

  # nominal extraction, which every timing view reads
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules -cc_model 12 -max_res 50 -coupling_threshold 0.1
  write_spef $views/$top.spef

  # constraints of each mode
  set ::clock_tree_built 1
  foreach mode $::env(MODES) {
    set_mode $mode
    read_sdc $::env(CONSTRAINTS)/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/${top}_$mode.sdc
  }

  # abstract
  # The seal ring runs on every metal along the die's edge and is drawn only in the GDS, so the abstract would
  # leave TopMetal1 open outside the bond pads. An obstruction over the die on each metal stands for it.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# corner parasitics
# Sign-off times each corner on the nominal extraction with its capacitance scaled, and the view does the same
# with a run-time copy of the SPEF.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set source [open $views/$top.spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT [dict get $capacitance_scale $corner] PF" text]} {
  error "no *C_UNIT 1 PF in $views/$top.spef"
}
set corner_spef [file rootname $::env(LIB)].spef
set copy [open $corner_spef w]
puts -nonewline $copy $text
close $copy
read_spef $corner_spef

# functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name [dict get $corner_names $corner]
write_timing_model -library_name ${top}_$name $::env(LIB)
file delete $corner_spef
