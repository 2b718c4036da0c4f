source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(CORNER)

# one corner a session, as sign-off times them
read_db $::env(DB)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# delays of the layout for the simulation
if {[info exists ::env(SDF)]} {
  write_sdf -divider . -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF)
}

# The bench's edges carry no jitter, so the window is timed without the clocks' uncertainty but with the
# on-chip variation of the constraints. Each reset is launched at its clock's edge at the pin, with its
# exceptions taken off, so that recovery and removal are timed against the propagated clock.
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} {rst_n pix_clk trst_n tck} {
  unset_path_exceptions -from [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
}

# One line a flop that takes a reset. Before is how far ahead of the clock edge at the pins a release must
# come to be taken at that edge (negative when it may even come after it), after is how far behind the edge
# it must come to be left to the next one.
set ps 1e-12
foreach {port clock} {rst_n pix_clk trst_n tck} {
  set recovery [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  set removal [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $recovery] == 0 || [llength $recovery] != [llength $removal]} {
    puts "reset timing: $port has [llength $recovery] recovery and [llength $removal] removal checks"
    exit 1
  }
  foreach late $recovery {
    set pin [get_full_name [$late pin]]
    set early {}
    foreach path_end $removal {
      if {[get_full_name [$path_end pin]] eq $pin} {
        set early $path_end
      }
    }
    if {$early eq {} || [$late check_role] ne "recovery" || [$early check_role] ne "removal"} {
      puts "reset timing: $pin has no recovery and removal pair"
      exit 1
    }
    set before [expr {([$late target_clk_time] - [$late slack]) / $ps}]
    set after [expr {-[$early slack] / $ps}]
    puts [format "window %s %s %s clock %.1f %.1f reset %.1f %.1f recovery %.1f removal %.1f before %.1f after %.1f" \
      $corner $port $pin \
      [expr {[$late target_clk_delay] / $ps}] [expr {[$early target_clk_delay] / $ps}] \
      [expr {[$early data_arrival_time] / $ps}] [expr {[$late data_arrival_time] / $ps}] \
      [expr {[$late margin] / $ps}] [expr {[$early margin] / $ps}] $before $after]
  }
}
