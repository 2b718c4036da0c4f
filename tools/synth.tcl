set top $env(TOP)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $env(THREADS)

# slow corner views, macros and pads last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# wires of the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads are never buffers, and clock gates come only from the RTL. Scan flops are left to the scan swap after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2}

read_rtl -top $top {*}$env(RTL_FILES)

# Registers keep their names, their polarity and their equal twins, so that checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# An always-enabled clock gate would otherwise be dropped.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The clock and reset bypass muxes stay the cells that the RTL names.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]

# The scan swap finds the scan enable by its name.
set_dont_touch [get_nets u_core.u_dft.scan_enable]

read_sdc $env(SDC)
synthesize -stages $env(STAGES)
report_results
write_netlist $env(NETLIST)
report_cell_usage > $env(REPORTS)/$top.usage.txt

# cell counts
set all 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
    incr all
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set counts [open $env(REPORTS)/$top.cells.txt w]
puts $counts "logic_cells [expr {$all - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "all_cells $all"
close $counts
