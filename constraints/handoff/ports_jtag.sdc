# JTAG and scan port budgets against tck, as in constraints/ports_jtag.sdc
set jtag_inputs [get_ports {tms tdi scan_in[*]}]
set jtag_outputs [get_ports {tdo scan_out[*]}]
set_input_delay -clock tck -min 0.0 $jtag_inputs
set_input_delay -clock tck -max [expr {0.5 * $tck_period}] $jtag_inputs
set_output_delay -clock tck -min 0.0 $jtag_outputs
set_output_delay -clock tck -max [expr {0.45 * $tck_period}] $jtag_outputs

# The JTAG reset is asynchronous and has no budget at the board; inside the chip sign-off bounds its path to the
# TAP's reset synchronizer, ignoring clock latency, as for rst_n (ports_pixel.sdc).
set_false_path -from [get_ports trst_n]
