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

  # Constraints of each mode at the chip's boundary, which a reader of the views times the chip with. They name
  # only ports and clocks; the board's drivers and loads are the reader's.
  set ::clock_tree_built 1
  foreach mode $::env(MODES) {
    set_mode $mode
    read_sdc $::env(CONSTRAINTS)/handoff/$mode.sdc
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

# the mode's constraints, with the chip's own on-chip variation
# The board's driving cell is left to the reader: a driver set here would enter every arc from its port, clock
# ports too, and a reader that sets its own would count it twice.
rename set_driving_cell ::handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename ::handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set name [dict get $corner_names $corner]
write_timing_model -library_name ${top}_$::env(MODE)_$name $::env(LIB)

# On-chip variation for the reader of the view, written beside it as an SDC for the chip's instance.
# The view's check arcs carry sign-off's derates, and its delay arcs are nominal, so the reader derates the delay
# arcs as sign-off does (constraints/environment.sdc). The one exception is a clock forwarded through the chip to an
# output port, such as pix_out_clk: sign-off credits the clock path that it shares with the registers whose outputs
# it times (clock reconvergence pessimism), which a reader of one cell can't see. Its arc gets derates closer to 1,
# by that credit over the forwarded clock's delay, taken at the least credit of any of those outputs.
set early 0.95
set late 1.05
set clock_early $early
set clock_late $late
set forwarded {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] && [llength [get_ports -quiet [get_full_name [get_property $clock sources]]]]} {
    lappend forwarded $clock
  }
}
if {[llength $forwarded]} {
  # the board's drivers, which sign-off's analysis has too
  read_sdc [file join [file dirname $::env(SDC)] environment.sdc]
  foreach clock $forwarded {
    foreach {side factor} {max early min late} {
      set least {}
      foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -to $clock] {
        if {![$end is_output_delay]} {
          continue
        }
        set credit [expr {abs([$end crpr]) * ($side eq "max" ? $early : $late) / [$end target_clk_delay]}]
        if {$least eq "" || $credit < $least} {
          set least $credit
        }
      }
      if {$least eq ""} {
        error "no output is timed against the forwarded clock [get_full_name $clock]"
      }
      if {$side eq "max"} {
        set clock_early [format %.4f [expr {$early + $least}]]
      } else {
        set clock_late [format %.4f [expr {$late - $least}]]
      }
    }
    puts "forwarded clock [get_full_name $clock]: derates $clock_early early, $clock_late late"
  }
}
set derate [open [file rootname $::env(LIB)].derate.sdc w]
puts $derate "# On-chip variation for a reader of [file tail $::env(LIB)], written by flow/handoff.tcl."
puts $derate "# Set felsite_chip to the chip's instance in the reader's netlist before sourcing this file."
puts $derate "set_timing_derate -cell_delay -data -early $early \[get_cells \$felsite_chip\]"
puts $derate "set_timing_derate -cell_delay -data -late $late \[get_cells \$felsite_chip\]"
puts $derate "set_timing_derate -cell_delay -clock -early $clock_early \[get_cells \$felsite_chip\]"
puts $derate "set_timing_derate -cell_delay -clock -late $clock_late \[get_cells \$felsite_chip\]"
close $derate
file delete $corner_spef
