# Worst setup and hold slack of every port of the chip, in one mode at one corner, in one of two sessions:
#   VIEW=view   the chip as one cell of its Liberty view, inside a board netlist with the same port names, timed
#               with the mode's hand-off SDC and the board's drivers and loads, as a reader of the views times it
#   VIEW=flat   the final database itself, with sign-off's parasitics of the corner, its libraries and the mode's
#               own SDC, in the open tool that sign-off times with
# Each line of OUT is: port direction side slack_ns, or "none" where no constrained path starts or ends there.
set out [open $::env(OUT) w]
puts $out "# written by scripts/port_slack.tcl, $::env(VIEW) session, mode $::env(MODE), corner $::env(CORNER)"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
if {$::env(VIEW) eq "view"} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_sdc $::env(SDC)
  # The board's drivers and loads. DERATE=view applies the derates written beside the view to the chip's
  # instance, DERATE=environment sign-off's own derates to every cell, and DERATE=none no derate at all.
  if {$::env(DERATE) ne "environment"} {
    rename set_timing_derate ::port_slack_set_timing_derate
    proc set_timing_derate {args} {}
  }
  read_sdc $::env(ENVIRONMENT)
  if {$::env(DERATE) ne "environment"} {
    rename set_timing_derate {}
    rename ::port_slack_set_timing_derate set_timing_derate
  }
  if {$::env(DERATE) eq "view"} {
    set felsite_chip $::env(INSTANCE)
    source $::env(DERATES)
  }
} else {
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

set count 0
set ports {}
foreach object [get_ports *] {
  lappend ports [list [get_full_name $object] $object]
}
foreach item [lsort -index 0 $ports] {
  lassign $item port object
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set where -from
  } elseif {$direction eq "output"} {
    set where -to
  } else {
    continue
  }
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths $where $object -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $out "$port $direction $side [expr {$worst eq "" ? "none" : [format %.6f $worst]}]"
    incr count
  }
}
close $out
puts "port slack: $count port sides written to $::env(OUT)"
