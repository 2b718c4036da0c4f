source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

read_db $build/2_1_floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet u_core.u_dft.scan_enable]
if {$scan_enable eq "NULL"} {
  error "no scan enable net u_core.u_dft.scan_enable"
}

# Test mode holds the TAP and its reset synchronizer in reset, so those registers cannot shift and keep plain flops.
set_case_analysis 1 [get_ports test_mode]

set flops {}
set held 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_df* $master]} {
    continue
  }
  set reset [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == RESET_B"]
  if {[llength $reset] && [sta::pin_sim_logic_value $reset] eq "0"} {
    incr held
    continue
  }
  lappend flops $inst
}
unset_case_analysis [get_ports test_mode]

# swap for scan twins
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
  if {$twin eq "NULL"} {
    error "flop $name ($master) has no scan twin"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable

  # Each flop shifts its own output until the chains are stitched.
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "$name.scan_q"]
  }
  [$scan findITerm SCD] connect [$q getNet]
  dict incr swapped [$twin getName]
}

dict for {master count} $swapped {
  puts "scan swap: $count flops to $master"
}
puts "scan swap: $held flops held in reset in test mode stay plain"
if {![dict size $swapped]} {
  error "no flop was swapped"
}

write_db $build/2_2_scan_swap.odb
write_def $build/2_2_scan_swap.def
